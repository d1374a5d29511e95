Run 23: make signoff from a clean checkout
==========================================

Run 23 is ``make signoff`` in a fresh clone of commit a2be886 with an empty
build folder: synthesis from the frozen RTL, the whole flow to GDS, the
sign-off command in one run and the own checks beside it. It is the first
time the whole chain has run in one piece. Runs 20 to 22 had reached the
same layout in stages over several sittings.

The flow
--------

.. csv-table::
   :header: "Stage", "Ended", "Elapsed"

   "synthesis", "06:57", "6 min"
   "floorplan, macros, taps, grid", "07:03", "5 min"
   "placement (global 21.6, repair 10.6, detailed 8.5 min)", "07:45", "42 min"
   "clock tree and repair", "08:17", "32 min"
   "global route", "08:42", "25 min"
   "detailed route, first iteration at 14 threads", "09:53", "70.5 min, 48.9 GB peak (swap held 18 GB near the end)"
   "fill, final stage (22.5 min), GDS", "10:19", "26 min"

The run started at 06:51, so the flow took 3 h 28 min. Skipping the final
stage's metric reports saved about a minute (22.5 against 23.4 min in run
22); extraction and the flow's pictures take most of that stage.

The run repeats run 22 exactly. The synthesized and final netlists are
identical to run 22's, the router again ends its first iteration with
110,937 violations, and the GDS has the same 39,172,828 records with the
same contents, apart from the dates in its library and structure headers.
Every layout figure of run 22 therefore stands for run 23 too, and
``routed_22.png`` is also run 23's picture.

Two changes of a2be886 went into the run. The final stage now clears the
routing guides and marker categories before it writes the database (428 MB
down to 358.5 MB). The sign-off command sizes each of its OpenROAD runs by
the database and starts a second one only while its estimate fits in 80%
of the memory, so it now runs two at a time where run 22 ran one. The own
checks run beside the command.

Sign-off
--------

SIGNOFF_RESULT_PLACEHOLDER
