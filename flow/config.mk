# OpenROAD-flow-scripts settings for hacksaw_dbf, by stage

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

export DESIGN_NAME = hacksaw_dbf
export DESIGN_NICKNAME = hacksaw_dbf
export PLATFORM = asap7

# Sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_FREE_TEST_PORTS = 1
export SYNTH_HDL_FRONTEND = slang

# Libraries. LVT comes first, so flops and clock buffers are LVT. RVT holds the
# clock gates and port drivers that the RTL and SDC name, and SLVT is for repair.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) and ABC's own pass inside 'synth' give slow
# arithmetic at 909 ps, so both are off and the final ABC run maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_names.tcl

# Floorplan
# The core holds the routed design at 53% utilization, 1.6:1. Run 22 routed
# 28,883 um2 of cells beside 19,663 um2 of SRAMs (59.4% of the first outline,
# which was sized from the first synthesis), and keeping every register bit adds
# about 1%, so 48,800 um2 at 53% asks for 92,000 um2 of core: 888 rows of 7,104
# sites. Die and core share a 1.08 um margin for the pins.
export DIE_AREA = 0 0 385.776 241.920
export CORE_AREA = 1.080 1.080 384.696 240.840
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/input_registers.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl
# The detailed placement optimizer ignores the padding: on run 20's placement it
# left 12 padded cells against their neighbours and the stage's check failed.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl

# Clock tree and repair
# BUFx12 on M5 gives the lowest insertion. Leaf clusters of at most 12 flops
# within 20 um keep the leaf wires short, and the clock gates, which the tree
# builder clusters as macros, go in groups of 8 within 40 um. clock_balance.tcl
# evens out the leaves after the tree, so the builder's dummy loads, about 2,300
# inverters that drive nothing, are left out.
export FLOW_SCRIPTS_DIR = $(FLOW_SCRIPTS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 40 -buf_list BUFx12_ASAP7_75t_L -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export CONSTRAINTS_SDC = $(SDC_FILE)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_grt.tcl
# Run 20's global route took 1 h 45 min in 30 extra iterations against overflow
# and ended with 18 gcells over by one track, about what it had after 20; it then
# stopped with an error, which leaves no routes for the detailed router. This
# first pass stops after 5 such iterations and hands what is left to the detailed
# router. Without the clock nets' non-default rules (pre_grt.tcl), 10 iterations
# left 143 tracks of overflow in run 21.
# The kit has no antenna rules (the stage's repair finds no violation), and the
# repair left the router without routes when overflow remained (EST-0005 in run
# 21), so it is skipped.
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
# Repair at global route takes hours at this size while setup is far off, so
# the routed database carries the repair of the tree stage.
export SKIP_INCREMENTAL_REPAIR = 1
# First full pass: the router's first iteration rips up and reroutes every net.
# DETAILED_ROUTE_END_ITERATION names the last iteration, counted from 0, so 0
# runs only the first; in run 21 it took 61 minutes at 14 threads (48 GB, 16 GB
# of it in swap) and left 110,937 violations, and the second would take about
# as long again. The pass then stops and carries its violations into
# sign-off. The antenna repair after detailed routing would call the router
# again from its first iteration (and the kit has no antenna rules), so it is
# left out.
export DETAILED_ROUTE_END_ITERATION ?= 0
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_route.tcl

# Final
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final.tcl

export SKIP_REPORT_METRICS ?= 0
