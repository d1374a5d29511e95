# Unit bench of dbk_out: make -f tests/unit/dbk_out.mk
DBKOUT_BUILD ?= build/dbkout
VERILATOR ?= verilator
PYTHON ?= python3
DBKOUT_VFLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --x-initial unique --x-assign unique

DBKOUT_RTL = rtl/hacksaw_pkg.sv rtl/clock_gate.sv rtl/sram_row.sv rtl/dbk_link_words.sv \
  rtl/luma_pair_stream.sv rtl/chroma_item_stream.sv rtl/dbk_row_port.sv rtl/dbk_out.sv
DBKOUT_SRC = tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x128.v $(DBKOUT_RTL) \
  tests/unit/dbk_out_tb.sv

# name: plusargs
DBKOUT_RUNS = \
  mixed_fast:+case=mixed \
  mixed_stall:+case=mixed+stall=40+gap=20+sig=20+seed=2 \
  mixed_sig:+case=mixed+stall=10+sig=60+seed=3 \
  wide_fast:+case=wide+sig=5+seed=4 \
  wide_stall:+case=wide+stall=30+gap=10+sig=30+seed=5

.PHONY: dbkout-unit
dbkout-unit: $(foreach run,$(DBKOUT_RUNS),$(DBKOUT_BUILD)/$(firstword $(subst :, ,$(run))).pass)

$(DBKOUT_BUILD)/cases/len.stamp: tests/unit/dbk_out_vectors.py model/hacksaw_model.py
	mkdir -p $(DBKOUT_BUILD)/cases
	$(PYTHON) tests/unit/dbk_out_vectors.py $(DBKOUT_BUILD)/cases
	touch $@

$(DBKOUT_BUILD)/dbk_out_tb/sim: $(DBKOUT_SRC)
	mkdir -p $(DBKOUT_BUILD)
	$(VERILATOR) $(DBKOUT_VFLAGS) --top-module dbk_out_tb --Mdir $(DBKOUT_BUILD)/dbk_out_tb -o sim $^ \
	  > $(DBKOUT_BUILD)/dbk_out_tb.build.log 2>&1 || (tail -20 $(DBKOUT_BUILD)/dbk_out_tb.build.log; false)

# a run passes when its last line, apart from the simulator's own, is BENCH PASS
define dbkout_run
$(DBKOUT_BUILD)/$(1).pass: $(DBKOUT_BUILD)/dbk_out_tb/sim $(DBKOUT_BUILD)/cases/len.stamp
	rm -f $$@
	$$< +verilator+quiet +dir=$(DBKOUT_BUILD)/cases $(subst +, +,$(2)) > $(DBKOUT_BUILD)/$(1).log 2>&1; grep -v "^- " $(DBKOUT_BUILD)/$(1).log | tail -1 | grep -qx "BENCH PASS" \
	  || { tail -20 $(DBKOUT_BUILD)/$(1).log; exit 1; }
	touch $$@
endef

$(foreach run,$(DBKOUT_RUNS),$(eval $(call dbkout_run,$(firstword $(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))))
