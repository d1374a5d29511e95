# Detailed routing in chunks of iterations

# At this size the first iteration alone takes over two hours, and a run that is
# stopped keeps nothing. Each chunk therefore starts from the database that the
# last one wrote (the global route at first), routes up to ROUTE_END_ITERATION,
# and writes its own. The router keeps the wires that it finds and checks them
# again at the start of the next chunk.
read_db $::env(ROUTE_IN_ODB)
set_thread_count $::env(ROUTE_THREADS)
detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(ROUTE_OUT_ODB).drc.rpt -drc_report_iter_step 5
write_db $::env(ROUTE_OUT_ODB)
