# Hacksaw-DBF: build, test and sign-off targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/hacksaw_dbf.toml
export TMPDIR ?= /tmp

.PHONY: all ci ci-signoff ci-flow model cases bench mutants signoff clean

all: ci

# reference model and its tests
model:
	$(PYTHON) -m pytest -q tests/test_model.py

# regenerate the committed test cases from the model
cases:
	$(PYTHON) model/make_cases.py

# the bench on the RTL, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# continuous integration: model tests, bench and mutants on the RTL, flow
# through placement with its constraint, early sign-off and floorplan checks.
# The sign-off runs and the flow go side by side, each log printed at the end.
ci:
	@mkdir -p build/ci
	@failed=""; \
	$(MAKE) --no-print-directory model || failed="$$failed model"; \
	$(MAKE) --no-print-directory ci-signoff > build/ci/signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) --no-print-directory ci-flow > build/ci/flow.log 2>&1 || failed="$$failed ci-flow"; \
	wait $$signoff_job || failed="$$failed ci-signoff"; \
	cat build/ci/signoff.log build/ci/flow.log; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: model, ci-signoff and ci-flow passed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci

ci-flow:
	bash scripts/ci_flow.sh

# whole sign-off: the flow to GDS, the sign-off command, then the project's own
# checks of the targets that the command does not measure
# The own checks read only the final database and run beside the command. The
# command records its figures in runs/signoff.csv, which is committed after a
# full run, since its record check compares every later run with that file.
SIGNOFF_CORES ?= 12
signoff: final
	@mkdir -p build/checks
	@status=0; \
	$(MAKE) --no-print-directory own-checks > build/checks/own-checks.log 2>&1 & checks_job=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/full || status=1; \
	wait $$checks_job || status=1; \
	cat build/checks/own-checks.log; \
	exit $$status

-include flow/flow.mk
-include scripts/checks/checks.mk
-include scripts/handoff/handoff.mk
-include tests/unit/*.mk

clean:
	rm -rf build/flow build/signoff
