# Global routing capacity

# The block's traffic runs east-west along its long axis, so the horizontal layers
# fill while M5 and M7 stay below 40%. Pin access takes little of M4 and M6 away
# from the router, so their reserve drops from the platform's 25% to 10%; M2 keeps
# it for the cells' pins.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

source [file join [file dirname [info script]] padding.tcl]
