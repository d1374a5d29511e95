# After the tree: port budgets against the built clock, then timing repair

# Port delays count from the mean clock arrival at the registers, which exists only
# once the tree is built, so the constraints are read again at this point.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
