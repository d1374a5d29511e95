# Unit benches of the infrastructure modules: make -f tests/unit/infra.mk
BUILD ?= build/infra
VERILATOR ?= verilator
VFLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique --x-assign unique
MODELS = tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x128.v tb/models/fakeregfile_128x64.v
INFRA = rtl/hacksaw_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/bit_sync.sv
SEEDS ?= 1 2 3

CROSSING_SRC = $(MODELS) $(INFRA) rtl/reg_bank.sv rtl/config_shadow.sv tests/unit/crossing_tb.sv
LINK_SRC = $(MODELS) $(INFRA) rtl/skid_buffer.sv rtl/link_in.sv tests/unit/link_in_tb.sv
PARAM_SRC = $(MODELS) $(INFRA) rtl/param_out.sv tests/unit/param_out_tb.sv
SRAM_SRC = $(MODELS) $(INFRA) rtl/sram_row.sv rtl/sram_stat.sv tests/unit/sram_tb.sv

BENCHES = crossing_tb link_in_tb param_out_tb sram_tb

.PHONY: infra-unit infra-icarus infra-parse
infra-unit: $(addprefix $(BUILD)/,$(addsuffix .pass,$(BENCHES))) infra-icarus infra-parse

# four-state runs, where the register file model returns X on a read of the word being written
infra-icarus: $(CROSSING_SRC) $(SRAM_SRC)
	iverilog -g2012 -o $(BUILD)/crossing_tb.vvp $(CROSSING_SRC)
	vvp -n $(BUILD)/crossing_tb.vvp +seed=5 > $(BUILD)/crossing_tb.icarus.log
	grep -qx "BENCH PASS" $(BUILD)/crossing_tb.icarus.log
	iverilog -g2012 -o $(BUILD)/sram_tb.vvp $(SRAM_SRC)
	vvp -n $(BUILD)/sram_tb.vvp > $(BUILD)/sram_tb.icarus.log
	grep -qx "BENCH PASS" $(BUILD)/sram_tb.icarus.log

# each module as synthesis reads it, with kit cells and macros as black boxes
LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PARSE_TOPS = reset_sync bit_sync sram_row sram_stat link_in reg_bank config_shadow param_out
infra-parse:
	for top in $(PARSE_TOPS); do \
	  TMPDIR=/tmp yosys -q -p "read_liberty -lib $(LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	    read_liberty -lib $(LIB)/fakeram_256x128.lib; read_liberty -lib $(LIB)/fakeregfile_128x64.lib; \
	    read_slang $(INFRA) rtl/sram_row.sv rtl/sram_stat.sv rtl/skid_buffer.sv rtl/link_in.sv \
	    rtl/reg_bank.sv rtl/config_shadow.sv rtl/param_out.sv --top $$top; hierarchy -check -top $$top; proc" || exit 1; \
	done

$(BUILD)/crossing_tb/sim: $(CROSSING_SRC)
$(BUILD)/link_in_tb/sim: $(LINK_SRC)
$(BUILD)/param_out_tb/sim: $(PARAM_SRC)
$(BUILD)/sram_tb/sim: $(SRAM_SRC)

$(BUILD)/%/sim:
	$(VERILATOR) $(VFLAGS) --top-module $* --Mdir $(BUILD)/$* -o sim $^ > $(BUILD)/$*.build.log 2>&1 || (tail -20 $(BUILD)/$*.build.log; false)

# every seed must end in BENCH PASS
$(BUILD)/%.pass: $(BUILD)/%/sim
	rm -f $@
	for seed in $(SEEDS); do \
	  $< +seed=$$seed > $(BUILD)/$*.seed$$seed.log 2>&1; \
	  grep -qx "BENCH PASS" $(BUILD)/$*.seed$$seed.log && ! grep -q "BENCH FAIL\|ERROR" $(BUILD)/$*.seed$$seed.log \
	    || { tail -20 $(BUILD)/$*.seed$$seed.log; exit 1; }; \
	done
	touch $@
