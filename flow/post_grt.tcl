# After global routing: design-rule and timing repair against the global routes
#
# The tree stage repairs against placement estimates. On run 27's routed
# database 5,081 pins were over the 320 ps slew limit at SS, 3,457 of them on
# the scan-enable and test-mode trees, which placement had buffered against
# estimated wires; and setup read -13.6 ps after the tree of run 28 but
# -132.1 ps on its global routes (-167.7 ps at sign-off in run 27), where a
# classify luma-store read select drove 28 fF of routed wire with a 366 ps
# slew. This step repairs both against the global routes, as the stock flow's
# incremental repair does, but bounded, with margins for the detailed routes,
# and with each repair's moved cells routed again before the next.

source [file join [file dirname [info script]] padding.tcl]

# The flops are scan flops by now (SDF* is left out only so that synthesis maps
# to plain flops), and their weakest size drove that read select: repair may
# size them up.
unset_dont_use [get_lib_cells */SDFHx*]

proc post_grt_reroute {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_${label}.rpt
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# Slew and capacitance with 20% and 10% kept back for detours and extraction.
repair_design -slew_margin 20 -cap_margin 10 -verbose
post_grt_reroute design

# Setup, bounded as after the tree, to 20 ps of margin.
repair_timing -setup -setup_margin 20 -repair_tns 50 -max_iterations 600 -verbose
post_grt_reroute setup

# Hold, which may not break setup.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
post_grt_reroute hold

# Slew and capacitance once more: on run 34's global routes, the setup and hold
# repairs left 49 pins over the slew limit after the first pass had cleared them.
repair_design -slew_margin 20 -cap_margin 10 -verbose
post_grt_reroute final

check_placement -verbose
global_connect
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "post_grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
