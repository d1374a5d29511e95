# Unit benches of classify, stat_accumulate and rd_search: make -f tests/unit/back.mk [target]
BACK_BUILD ?= build/back
BACK_VECTORS := $(BACK_BUILD)/vectors
BACK_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
BACK_COMMON := rtl/hacksaw_pkg.sv rtl/sync_fifo.sv rtl/clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.v
BACK_STAT := rtl/sram_stat.sv tb/models/fakeregfile_128x64.v rtl/stat_accumulate.sv

.PHONY: back_units classify_unit stat_accumulate_unit rd_search_unit back_chain_unit back_parse back_vectors

back_units: classify_unit stat_accumulate_unit rd_search_unit back_chain_unit back_parse

back_vectors: $(BACK_VECTORS)/len.stamp

$(BACK_VECTORS)/len.stamp: tests/unit/back_vectors.py model/hacksaw_model.py
	python3 tests/unit/back_vectors.py $(BACK_VECTORS)
	touch $@

$(BACK_BUILD)/%/bench: rtl/*.sv tests/unit/*_tb.sv
	rm -rf $(BACK_BUILD)/$*/obj
	mkdir -p $(BACK_BUILD)/$*/obj
	verilator $(BACK_VERILATOR_FLAGS) --top-module $*_tb --Mdir $(BACK_BUILD)/$*/obj -o bench $(BENCH_FILES_$*) > $(BACK_BUILD)/$*.build.log 2>&1
	cp $(BACK_BUILD)/$*/obj/bench $@

BENCH_FILES_classify := $(BACK_COMMON) rtl/classify.sv tests/unit/classify_tb.sv
BENCH_FILES_stat_accumulate := $(BACK_COMMON) $(BACK_STAT) tests/unit/stat_accumulate_tb.sv
BENCH_FILES_rd_search := $(BACK_COMMON) rtl/rd_search.sv tests/unit/rd_search_tb.sv
BENCH_FILES_back_chain := $(BACK_COMMON) $(BACK_STAT) rtl/classify.sv rtl/rd_search.sv tests/unit/back_chain_tb.sv

# a run passes when it prints BENCH PASS and no BENCH FAIL
define back_run
	$(1) $(2) > $(3) 2>&1; grep -q "^BENCH PASS" $(3) && ! grep -q "BENCH FAIL" $(3) || (tail -n 20 $(3); false)
endef

classify_unit: back_vectors $(BACK_BUILD)/classify/bench
	$(call back_run,$(BACK_BUILD)/classify/bench,+dir=$(BACK_VECTORS)/classify,$(BACK_BUILD)/classify/plain.log)
	$(call back_run,$(BACK_BUILD)/classify/bench,+dir=$(BACK_VECTORS)/classify +stall=30 +seed=3,$(BACK_BUILD)/classify/stall.log)
	$(call back_run,$(BACK_BUILD)/classify/bench,+dir=$(BACK_VECTORS)/classify +paced,$(BACK_BUILD)/classify/paced.log)

stat_accumulate_unit: back_vectors $(BACK_BUILD)/stat_accumulate/bench
	$(call back_run,$(BACK_BUILD)/stat_accumulate/bench,+dir=$(BACK_VECTORS)/stat +verilator+rand+reset+2,$(BACK_BUILD)/stat_accumulate/picture.log)
	$(call back_run,$(BACK_BUILD)/stat_accumulate/bench,+dir=$(BACK_VECTORS)/flat +verilator+rand+reset+2,$(BACK_BUILD)/stat_accumulate/flat.log)
	$(call back_run,$(BACK_BUILD)/stat_accumulate/bench,+dir=$(BACK_VECTORS)/flat +stall=20 +verilator+rand+reset+2 +verilator+seed+4,$(BACK_BUILD)/stat_accumulate/flat_stall.log)
	$(call back_run,$(BACK_BUILD)/stat_accumulate/bench,+dir=$(BACK_VECTORS)/stat +stall=30 +slow +verilator+rand+reset+2 +verilator+seed+5,$(BACK_BUILD)/stat_accumulate/slow.log)
	$(call back_run,$(BACK_BUILD)/stat_accumulate/bench,+dir=$(BACK_VECTORS)/flat +reset_mid +verilator+rand+reset+2,$(BACK_BUILD)/stat_accumulate/reset.log)

# the search is built at 2, 4 and 8 candidates, and 3 and 7 for the odd step counts
SEARCH_CANDIDATES := 2 3 4 7 8

$(BACK_BUILD)/rd_search_%/bench: rtl/*.sv tests/unit/rd_search_tb.sv
	rm -rf $(BACK_BUILD)/rd_search_$*/obj
	mkdir -p $(BACK_BUILD)/rd_search_$*/obj
	verilator $(BACK_VERILATOR_FLAGS) --top-module rd_search_tb -GCANDIDATES=$* --Mdir $(BACK_BUILD)/rd_search_$*/obj -o bench $(BENCH_FILES_rd_search) > $(BACK_BUILD)/rd_search_$*.build.log 2>&1
	cp $(BACK_BUILD)/rd_search_$*/obj/bench $@

rd_search_unit: back_vectors $(foreach c,$(SEARCH_CANDIDATES),$(BACK_BUILD)/rd_search_$(c)/bench)
	$(call back_run,$(BACK_BUILD)/rd_search_2/bench,+dir=$(BACK_VECTORS)/search,$(BACK_BUILD)/rd_search_2/plain.log)
	$(call back_run,$(BACK_BUILD)/rd_search_3/bench,+dir=$(BACK_VECTORS)/search,$(BACK_BUILD)/rd_search_3/plain.log)
	$(call back_run,$(BACK_BUILD)/rd_search_4/bench,+dir=$(BACK_VECTORS)/search,$(BACK_BUILD)/rd_search_4/plain.log)
	$(call back_run,$(BACK_BUILD)/rd_search_7/bench,+dir=$(BACK_VECTORS)/search,$(BACK_BUILD)/rd_search_7/plain.log)
	$(call back_run,$(BACK_BUILD)/rd_search_8/bench,+dir=$(BACK_VECTORS)/search,$(BACK_BUILD)/rd_search_8/plain.log)
	$(call back_run,$(BACK_BUILD)/rd_search_4/bench,+dir=$(BACK_VECTORS)/search +stall=40 +verilator+seed+9,$(BACK_BUILD)/rd_search_4/stall.log)
	$(call back_run,$(BACK_BUILD)/rd_search_2/bench,+dir=$(BACK_VECTORS)/search +stall=25 +verilator+seed+3,$(BACK_BUILD)/rd_search_2/stall.log)

back_chain_unit: back_vectors $(BACK_BUILD)/back_chain/bench
	$(call back_run,$(BACK_BUILD)/back_chain/bench,+dir=$(BACK_VECTORS)/chain +verilator+rand+reset+2,$(BACK_BUILD)/back_chain/picture.log)
	$(call back_run,$(BACK_BUILD)/back_chain/bench,+dir=$(BACK_VECTORS)/chain_flat +verilator+rand+reset+2,$(BACK_BUILD)/back_chain/flat.log)
	$(call back_run,$(BACK_BUILD)/back_chain/bench,+dir=$(BACK_VECTORS)/chain +stall=30 +verilator+rand+reset+2 +verilator+seed+11,$(BACK_BUILD)/back_chain/stall.log)

# kit cells stand as empty boxes for the parse check
$(BACK_BUILD)/kit_stubs.sv:
	mkdir -p $(BACK_BUILD)
	printf '(* blackbox *) module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule\n' > $@
	printf '(* blackbox *) module fakeregfile_128x64 (output [63:0] rdata_out, input [6:0] raddr_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, input wen_in, input ren_in, input wclk, input rclk); endmodule\n' >> $@

back_parse: $(BACK_BUILD)/kit_stubs.sv
	for module in classify stat_accumulate rd_search; do \
	  TMPDIR=/tmp yosys -q -p "read_slang $(BACK_BUILD)/kit_stubs.sv rtl/hacksaw_pkg.sv rtl/sync_fifo.sv rtl/clock_gate.sv rtl/sram_stat.sv rtl/$$module.sv; hierarchy -top $$module" || exit 1; \
	done
