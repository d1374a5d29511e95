# Unit benches of the front-end control: region_control with row_store
FRONT_BUILD ?= build/front
FRONT_RTL = rtl/hacksaw_pkg.sv rtl/clock_gate.sv rtl/sram_row.sv rtl/row_store.sv \
            rtl/side_store.sv rtl/prefilter_packer.sv rtl/region_control.sv
FRONT_FILTER_RTL = $(FRONT_RTL) rtl/filter_window.sv rtl/edge_decision.sv rtl/filter_line.sv \
                   rtl/filter_control.sv
FRONT_MODELS = tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x128.v
FRONT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-front unit-front-control unit-front-filter

unit-front: unit-front-control unit-front-filter

# window model and stand-in filter: every loaded window, strip and pre-filter word
$(FRONT_BUILD)/region_control_tb/Vregion_control_tb: $(FRONT_RTL) $(FRONT_MODELS) tests/unit/region_control_tb.sv
	mkdir -p $(@D)
	$(FRONT_VERILATOR) --top-module region_control_tb --Mdir $(@D) -o $(@F) \
	  $(FRONT_MODELS) $(FRONT_RTL) tests/unit/region_control_tb.sv

unit-front-control: $(FRONT_BUILD)/region_control_tb/Vregion_control_tb
	$< +set=shapes +seed=1
	$< +set=shapes +seed=2
	$< +set=shapes +seed=3 +gaps=0
	$< +set=wide +seed=4
	$< +set=tall +seed=5
	$< +set=single +gaps=0 +filter_delay=28

# the real filter, against the reference model's region windows
$(FRONT_BUILD)/vectors/front_win.hex: tests/unit/region_windows.py model/hacksaw_model.py model/make_cases.py
	python3 tests/unit/region_windows.py $(@D)

$(FRONT_BUILD)/front_filter_tb/Vfront_filter_tb: $(FRONT_FILTER_RTL) $(FRONT_MODELS) tests/unit/front_filter_tb.sv
	mkdir -p $(@D)
	$(FRONT_VERILATOR) --top-module front_filter_tb --Mdir $(@D) -o $(@F) \
	  $(FRONT_MODELS) $(FRONT_FILTER_RTL) tests/unit/front_filter_tb.sv

unit-front-filter: $(FRONT_BUILD)/front_filter_tb/Vfront_filter_tb $(FRONT_BUILD)/vectors/front_win.hex
	$< +vectors=$(FRONT_BUILD)/vectors +gaps=1 +seed=1
	$< +vectors=$(FRONT_BUILD)/vectors +gaps=0
