# Implementation stages through placement, run on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/hacksaw_dbf/base

# The platform sets DONT_USE_CELLS itself, so it goes on the command line. Yosys
# would map every flop to DFFHQx4, which has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_FLOORPLAN_HOOKS = flow/pins.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl

.PHONY: synth floorplan place cts grt route final

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Each stage reruns whole when its inputs change, and the next ones follow.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL) constraints/func.sdc flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_FLOORPLAN_HOOKS)
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/input_registers.tcl flow/scan_stitch.tcl flow/post_place.tcl
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl constraints/func.sdc
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/pre_grt.tcl
	$(ORFS) do-grt

# Detailed routing runs in chunks, each written to a database of its own, so that
# a stopped run loses one chunk at most (flow/route_chunk.tcl). Each number is the
# last iteration of one call; a chunk whose database is newer than its input is
# kept. ROUTE_THREADS is fixed, since a run repeats exactly only at one count.
ROUTE_CHUNKS ?= 0 4 10 30
ROUTE_THREADS ?= 11
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/hacksaw_dbf/base

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/route_chunk.tcl
	@mkdir -p $(FLOW_LOGS)
	@input=$(FLOW_RESULTS)/5_1_grt.odb; \
	for end in $(ROUTE_CHUNKS); do \
	  output=$(FLOW_RESULTS)/5_2_route_chunk$$end.odb; \
	  if [ ! -f $$output ] || [ $$output -ot $$input ]; then \
	    echo "detailed routing to iteration $$end from $$input"; \
	    ROUTE_IN_ODB=$$input ROUTE_OUT_ODB=$$output ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$$end \
	      openroad -no_init -exit flow/route_chunk.tcl > $(FLOW_LOGS)/5_2_route_chunk$$end.log 2>&1 || exit 1; \
	  fi; \
	  input=$$output; \
	done; \
	cp $$input $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb flow/pre_final.tcl
	$(ORFS) do-finish
	$(ORFS) do-gds
