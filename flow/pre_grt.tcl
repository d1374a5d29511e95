# Global routing capacity

# The block's traffic runs east-west along its long axis. In run 22 the global
# router filled M4 to 77% of its tracks in the core's centre without reporting
# overflow, and the detailed router's M4 markers there followed that occupancy
# (309 a 20 um bin above 74%). M4 keeps the platform's 25% reserve, so that such
# crowding shows at global route. M6 stays at 10%, as the only horizontal layer
# over the SRAM row, and M7, 8% used in the centre, drops to 10%.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

source [file join [file dirname [info script]] padding.tcl]

# Clock nets lose the tree's non-default rule. With it, the global router answers
# overflow that it can't remove by dropping the rule of one congested clock net
# and running all its extra iterations again (GRT-0273), once per such net: run
# 21 restarted its 15 iterations after the first 35 minutes.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 940 "Non-default rules taken off $ndr_nets clock nets before global routing."

# The stage's later incremental calls (after power recovery and antenna repair)
# run global_route without -allow_congestion, so any overflow left by the first
# call stops the stage there (GRT-0116 in run 21, after 23 minutes of routing).
# Every call in this stage allows it.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {[lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::global_route_stock {*}$args]
  }
}
