# Unit benches of the filter engine, run from the repository root
FILTER_BUILD ?= build/filter
FILTER_VERILATOR ?= verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 4
FILTER_ICG_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

FILTER_RTL := rtl/hacksaw_pkg.sv rtl/clock_gate.sv rtl/edge_decision.sv rtl/filter_line.sv \
              rtl/filter_window.sv rtl/filter_control.sv
FILTER_VECTORS := $(FILTER_BUILD)/vector_counts.txt

.PHONY: filter_unit filter_parse filter_line_tb edge_decision_tb filter_control_tb

filter_unit: filter_parse filter_line_tb edge_decision_tb filter_control_tb

$(FILTER_VECTORS): tests/unit/filter_vectors.py model/hacksaw_model.py
	python3 tests/unit/filter_vectors.py $(FILTER_BUILD)

filter_parse:
	mkdir -p $(FILTER_BUILD)
	TMPDIR=/tmp yosys -q -l $(FILTER_BUILD)/parse.log -p "read_liberty -lib $(FILTER_ICG_LIB); \
	  read_slang $(FILTER_RTL) --top filter_control --top filter_window; hierarchy -check; proc"

filter_line_tb: $(FILTER_VECTORS)
	$(FILTER_VERILATOR) --top-module filter_line_tb -Mdir $(FILTER_BUILD)/filter_line_tb \
	  rtl/filter_line.sv tests/unit/filter_line_tb.sv -o filter_line_tb
	$(FILTER_BUILD)/filter_line_tb/filter_line_tb +vectors=$(FILTER_BUILD) > $(FILTER_BUILD)/filter_line_tb.log
	grep -q "^BENCH PASS" $(FILTER_BUILD)/filter_line_tb.log

edge_decision_tb: $(FILTER_VECTORS)
	$(FILTER_VERILATOR) --top-module edge_decision_tb -Mdir $(FILTER_BUILD)/edge_decision_tb \
	  rtl/hacksaw_pkg.sv rtl/edge_decision.sv tests/unit/edge_decision_tb.sv -o edge_decision_tb
	$(FILTER_BUILD)/edge_decision_tb/edge_decision_tb +vectors=$(FILTER_BUILD) > $(FILTER_BUILD)/edge_decision_tb.log
	grep -q "^BENCH PASS" $(FILTER_BUILD)/edge_decision_tb.log

filter_control_tb: $(FILTER_VECTORS)
	$(FILTER_VERILATOR) --top-module filter_control_tb -Mdir $(FILTER_BUILD)/filter_control_tb \
	  $(FILTER_RTL) tb/models/ICGx2_ASAP7_75t_R.v tests/unit/filter_control_tb.sv -o filter_control_tb
	$(FILTER_BUILD)/filter_control_tb/filter_control_tb +vectors=$(FILTER_BUILD) > $(FILTER_BUILD)/filter_control_tb.log
	grep -q "^BENCH PASS" $(FILTER_BUILD)/filter_control_tb.log
