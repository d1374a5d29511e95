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

``signoff run signoff/hacksaw_dbf.toml -j 12`` ran as one run for the
first time, every group in it, from 10:19 to 12:57 (2 h 38 min). Each check gave the
figures of run 22 (its pending rows, written from run 22, match); the
difference is that the RTL groups and the layout groups ran together, so the
goals check had the bench's throughput to judge. The clone stood outside the
project's folder, so the lock check had no locked limits beside it and was
not applicable; ``signoff lock`` in the project's folder passes with the same
limits file. The verdict line::

  SIGNOFF FAIL hacksaw_dbf (not signed off): 18 passed; failed: record; open:
  mutants, rtl, routing, ir, drc, lvs, slack, clocks, electrical; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults

Every miss but one was already on the pending list. The record check failed
because ``runs/signoff.csv`` does not exist: the check compares a run's main
figures with that file, which only a run with ``--record`` writes. make
signoff now passes ``--record``, and the miss is on the pending list until
the next full run writes the file.

.. csv-table::
   :header: "Check", "Result", "Time reported"

   "size, design, bench, structure, coverage", "pass", "95 to 354 s"
   "equiv, grid, crossings", "pass", "516 to 762 s"
   "mutants", "open: 25 of 30 of the full draw (bar 85%)", "903 s"
   "gatesim (20 runs on the synthesized and final netlists)", "pass", "2,048 s"
   "placement, power, macros, parasitics, corners", "pass", "2,431 to 4,470 s"
   "drc (171 of 851 windows)", "open: the same markers as run 22", "3,098 s"
   "lvs", "open: 4,944 shorts", "3,244 s"
   "rtl", "open: 5,403 registers, 8 SRAM write enables", "3,692 s"
   "ir", "open: 7.87% VDD, 6.17% VSS", "4,220 s"
   "electrical", "open: 8,087 slew pins at SS, one capacitance pin", "4,448 s"
   "slack", "open: setup -388.1 ps SS, hold -25.7 ps FF", "4,470 s"
   "exceptions, sdc, constrained", "pass", "5,886 to 5,894 s"
   "clocks", "open: 17 flop clock pins over 60 ps at TT", "5,891 s"
   "routing", "open: 89,360 rule markers, 18,679 shorts, no open net", "9,444 s"
   "goals", "pass: 149 cycles per region (at most 256)", "0 s"
   "levels, faults", "not applicable: no hardened block, no planted fault", ""
   "record", "fail: no runs/signoff.csv to compare with", "0 s"

In run 22 the two parts took 3 h 16 min and 1 h 33 min side by side. Here
drc ended after 52 minutes (93 before), the timing runs went two at a time,
and the routing check's 24 strip runs, which the check runs one after
another, came last.

The own checks
--------------

``make own-checks`` beside the command, on the same files, gave run 22's
figures: skew 200.7 ps (fail, 80 ps), SLVT 4.63%, gated flops 97.98%,
utilization 59.41% (fail, 53 +- 3), clock slew 304.7 ps at the tree pins,
idle power 33.78% (fail, 15%), scan shift through all 16 chains (36,971
flops) and no unknown control output after reset. They ended at 11:35,
idle power last.
