# After detailed placement: setup repair with ideal clocks, then the supply pins
# of the cells that repair added

# Placement leaves the gates at their mapped sizes, and long nets between units
# then cost 100 to 200 ps a stage (run 17: -235 ps before repair and -60.4
# after). The tree stage repairs again with the built clock. CI skips this
# step, since it judges constraints and the floorplan.
if {![info exists ::env(FLOW_PLACE_REPAIR)] || $::env(FLOW_PLACE_REPAIR)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 20 -max_iterations 300 -verbose
  detailed_placement
  check_placement -verbose
}

global_connect
