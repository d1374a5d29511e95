# After detailed routing: keep the routed database before the flow's own checks
#
# The stage ends with an antenna check and an error if any net is left unrouted.
# A first pass that stops after the router's first iteration can end there, so
# the database is written first under a name of its own, for diagnosis.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unchecked.odb
