# Parasitics of the routed database for the route ECO, in a session of its own
#
# route_eco.tcl runs this with the routed database (ECO_ODB) and writes the
# SPEF to ECO_SPEF. Extraction reorders every net's wire and drops the
# detailed router's patch shapes from it (run 29: 387,625 patches before,
# none after), so it must not run in the session that writes the database.

read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)
