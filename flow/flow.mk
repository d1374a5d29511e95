# Implementation stages through placement, run on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/hacksaw_dbf/base

# The platform sets DONT_USE_CELLS itself, so it goes on the command line. Yosys
# would map every flop to DFFHQx4, which has no scan twin. Four AND-OR cells whose
# pins the router can't reach without conflicts between their own stubs carried
# 7,048 of run 22's M1 and M2 markers on 3,992 cells, at 6 to 11 times their
# share of the cell area, so they are left out too.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
  AO221x1_ASAP7* AO222x2_ASAP7* AO32x1_ASAP7* OA222x2_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_FLOORPLAN_HOOKS = flow/pins.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl

.PHONY: synth floorplan place cts grt route final

# Stage settings given on a stage's command line; they join its stamp.
# The global-route stage repairs against its routes in post_grt.tcl, which
# bounds each repair; the stock unbounded one (SKIP_INCREMENTAL_REPAIR in
# config.mk) stays off. Stamps name the project's files by relative path.
GRT_SETTINGS = POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/post_grt.tcl
# The detailed router runs iterations 0 to ROUTE_END_ITERATION (this replaces
# config.mk's first-pass value), or until no violation is left. ROUTE_THREADS
# is fixed, since a run repeats exactly only at one thread count. Run 29 left
# 79,758 violations after iteration 0 and 13,068 after iteration 1 (67 and 97
# minutes). A third iteration would take about another 90 minutes; with it, the
# route, ECO, final and sign-off stages (about 7.5 hours) no longer fit in one
# working session, so the router stays at two until a session can run it alone.
ROUTE_THREADS ?= 14
ROUTE_END_ITERATION ?= 1
ROUTE_SETTINGS = NUM_CORES=$(ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)
# The fill stage starts with the routed database's timing ECO (route_eco.tcl).
ECO_SETTINGS = PRE_FILLCELL_TCL=$(CURDIR)/flow/route_eco.tcl

# Stage inputs are tracked by content, not date: each stamp holds the checksums
# of a stage's scripts, and the settings given on its command line below, and
# changes only when one of them does. A fresh checkout
# over a kept build folder then reruns only the stages whose inputs differ.
FLOW_STAMPS = $(FLOW_WORK)/stamps

define flow_stamp
$(FLOW_STAMPS)/$(1): FORCE
	@mkdir -p $(FLOW_STAMPS)
	@{ sha1sum $(2); $(if $(3),echo '$(3)';) } > $$@.new; \
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

$(eval $(call flow_stamp,synth,$(FLOW_RTL) constraints/func.sdc flow/config.mk flow/synth_names.tcl))
$(eval $(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_HOOKS)))
$(eval $(call flow_stamp,place,flow/input_registers.tcl flow/scan_stitch.tcl flow/padding.tcl flow/post_place.tcl))
$(eval $(call flow_stamp,cts,flow/padding.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl constraints/func.sdc))
$(eval $(call flow_stamp,grt,flow/padding.tcl flow/pre_grt.tcl flow/post_grt.tcl,$(subst $(CURDIR)/,,$(GRT_SETTINGS))))
$(eval $(call flow_stamp,route,flow/post_route.tcl,$(ROUTE_SETTINGS)))
$(eval $(call flow_stamp,eco,flow/route_eco.tcl flow/route_eco_extract.tcl,$(subst $(CURDIR)/,,$(ECO_SETTINGS))))
$(eval $(call flow_stamp,final,flow/pre_final.tcl))

.PHONY: FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Each stage reruns whole when its inputs change, and the next ones follow.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt
	$(ORFS) $(GRT_SETTINGS) do-grt

# Detailed routing runs in one call. A second call on a partly routed database
# repeats the router's full first iterations and stopped on pins without access
# points (run 12), so the stage is not split. Its settings are under Stage
# settings above.

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route
	$(ORFS) $(ROUTE_SETTINGS) do-5_2_route

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/eco
	$(ORFS) $(ECO_SETTINGS) do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage skips the flow's metric reports, which time the routed design
# again at each corner: the sign-off command times the final database itself.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final
	$(ORFS) SKIP_REPORT_METRICS=1 do-finish
	$(ORFS) do-gds
