Run 31: the routed ECO without losing wires
===========================================

Run 31 is run 29's detailed route (``5_2_route.odb``: flow of ca7e9e4, two
router iterations, 13,068 violations) taken through the fill-stage ECO of
b8f9ab2, the final stage and the GDS again, then through ``make signoff``.
The route stage was not rerun: ``ROUTE_END_ITERATION`` went back to 1 (two
iterations, the routed database's), and the route stamp in the kept build
folder was written to match it.

What was wrong with run 29
--------------------------

A sign-off run on run 29, started at the session's first minute, was
stopped after 11 minutes once its earlier tool reports had been read:
its routing check had found 49,895 ``Min Area/M2`` markers and its drc
40,075 ``V1.M2.EN.2`` markers (via 1 not enclosed by M2), neither of which
the detailed router's own report (``5_route_drc.rpt``, 13,068 violations)
had any of. A count of the nets with detailed wires and of the router's
patch shapes (dbWire RECT entries, which hold its minimum-area patches), by a
probe script that is not kept, read:

.. csv-table::
   :header: "Database", "Nets with wires", "Patch shapes"

   "run 29 ``5_2_route.odb`` (router output)", "194,656", "387,625"
   "run 29 ``5_3_fillcell.odb`` (after the ECO)", "178,273", "0"
   "run 29 ``6_final.odb``", "178,273", "0"

Two probes found the causes:

- the ECO swapped cells with ``replace_cell`` inside the global router's
  incremental mode (``global_route -start_incremental`` ...
  ``-end_incremental``). A probe that opened and closed that mode on the
  routed database with no swap lost nothing (194,656 and 387,625 after);
  with run 29's swaps, closing it took away the wires of every net that a
  swap had touched, 16,383 of them. Sign-off then timed those nets with no
  wire, which is where run 29's hold misses at FF came from;
- ``extract_parasitics`` rewrites each net's wire in the session that runs
  it: a probe read 194,656 nets and 387,625 patches on the routed database,
  and 194,656 and 0 after extracting. The ECO extracted in the session that
  writes the fill-stage database.

The fix (b8f9ab2, ``flow/route_eco.tcl``):

- a swap is a change of master in the database (``dbInst swapMaster``),
  which the timer follows; the global router is not set up;
- parasitics come from a separate OpenROAD session on the routed database
  (``flow/route_eco_extract.tcl``), and each corner reads them under its
  own name (``read_spef -corner``);
- the ECO counts the wired nets and patch shapes before and after, and stops
  (FLW-980) if they differ. Run once on a bad input, the guard's procedure
  and closing lines, copied into a scratch script, given run 29's routed
  counts as the first and a broken fill-stage database from the session-12
  ECO trial as the second, stopped as it should::

    [INFO FLW-0979] Route ECO: 178288 nets with detailed wires, 0 patch shapes.
    [ERROR FLW-0980] Route ECO changed the detailed wires (194656 387625 before, 178288 0 after).

ECO on run 29's routed database
-------------------------------

The fill stage's log (``make final``)::

  [INFO FLW-0979] Route ECO: 194656 nets with detailed wires, 387625 patch shapes.
  route_eco before: setup -66.4 ps (TNS -3404.0 ps), hold -1.3 ps, SLVT 4.05% of 203771 cells
  [INFO FLW-0975] Clock ECO before: 37268 flops from 192.8 to 781.1 ps at SS (1%, 50%, 99%: 657.2 694.5 735.9).
  [INFO FLW-0976] Clock ECO: 12312 buffers swapped.
  [INFO FLW-0975] Clock ECO after: 37268 flops from 192.8 to 768.6 ps at SS (1%, 50%, 99%: 665.8 695.5 714.2).
  [INFO FLW-0977] Clock ECO SRAM pins before: 32 from 617.0 to 675.7 ps at SS, goal 651.5.
  [INFO FLW-0978] Clock ECO: 77 buffers swapped at SRAM clock pins.
  [INFO FLW-0977] Clock ECO SRAM pins after: 32 from 617.0 to 666.6 ps at SS, goal 651.5.
  route_eco after the clock: setup -98.2 ps (TNS -3806.9 ps), hold -0.1 ps, SLVT 7.93% of 203771 cells
  route_eco setup pass 3: setup -12.3 ps (TNS -44.1 ps), hold -0.1 ps, SLVT 8.20% of 203771 cells
  route_eco after: setup -12.3 ps (TNS -44.1 ps), hold 1.7 ps, SLVT 8.20% of 203771 cells
  [INFO FLW-0979] Route ECO: 194656 nets with detailed wires, 387625 patch shapes.

The probe count on the new ``6_final.odb`` read 194,656 wired nets and
387,625 patch shapes.

A timing session of one corner and one mode at a time (a scratch script, not
kept: the own checks' library and layout setup, ``constraints/*.sdc`` with
its case analysis, the final database and the ECO's SPEF) read before the
sign-off run:

.. csv-table::
   :header: "Mode, corner", "Setup", "Hold", "Slew over 320 ps", "Clock pins over 60 ps"

   "func SS", "-12.3 ps (8 endpoints, all clock gate enables in dbk_out's luma rows)", "+3.9 ps", "110 pins", "33, worst 127.5 ps"
   "func TT", "+152.4 ps", "+5.3 ps", "45", "15, worst 112.3 ps"
   "func FF", "+237.2 ps", "+1.7 ps", "39", "10, worst 105.1 ps"
   "shift, each corner", "met", "+14.9 SS, +10.3 TT, +4.6 FF", "as func", "as func"

Its clock pin count takes every CLK pin (flops and clock gates); the
sign-off command's clocks check judges the registers' clock pins at TT.

The same session listed every endpoint within 20 ps at SS (setup) and 10 ps
at FF (hold): the eight failing setup checks are all clock gating checks, on
the enable pins of the luma row gates of dbk_out and their tile copies,
launched by region_control's ``area_copy`` flop through about 500 ps of
repeaters across the core; the worst flop setup is +1.6 ps
(``u_dbk_out.u_row_port.wd_q[139]``) and the worst hold +1.7 ps at FF (scan
inputs of two flops, then data inputs of the deblocked-row SRAMs 0 and 1 at
+2.2 ps). The gating checks are the slack check's ``gating_setup`` items, not
its ``setup`` items, and the pending rows were written for that before the
sign-off run began (a first start with a ``setup`` row was stopped after 20
minutes of RTL-level checks).

Sign-off run
------------

``make signoff`` over the kept build folder at 8c63d14 (stamps matched; only
the sign-off command and the own checks ran), started 13:10 and ended at
16:08 (the routing check took 10,599 s). Its last line::

  SIGNOFF FAIL hacksaw_dbf (not signed off): 21 passed; failed: slack; open: mutants, routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its check lines, with figures:

.. csv-table::
   :header: "Check", "Result", "Figures"

   "lock, size, design, bench, structure, coverage, goals", "pass", "design 14 of 14, bench 14 of 14, coverage 3 of 3, region cycles 149"
   "placement, equiv, crossings, grid, rtl, gatesim, macros", "pass", "equiv 6 of 6, rtl 6 of 6, gatesim 20 of 20, macros 11 of 11"
   "mutants", "open", "25 of 30 of the full draw (85% bar); control draw passes"
   "drc", "open", "12 judged rules fail, 487 markers on 195 of 975 windows: M4.S.2 170, M4.S.1 136, M4.AUX.3 102, V4.S.1-2-3 26, M6.AUX.3 16, M6.S.2 12, M6.S.1 8, V5.S.1-2-3 5, V3.S.2 4, V6.S.1-2-3 4, M5.S.2 2, V3.S.1 2; 188,160 markers in 18 stock rules, not judged. Run 29's V1.M2.EN.2 markers (40,075) are gone"
   "power, ir", "pass", "ir: 2.01% VDD, 1.35% VSS"
   "electrical", "open", "slew: 110 pins over 320 ps at SS, 45 at TT, 39 at FF in each mode, worst 485.5 ps at _144657_/A2"
   "parasitics, corners", "pass", ""
   "slack", "fail", "setup/func/SS -12.3 ps, 8 of 78,129 endpoints, 44.1 ps in all (region_control area_copy to dbk_out's luma row gate enables); the pending row gating_setup/* matched nothing; every hold item passes"
   "sdc, constrained, exceptions", "pass", ""
   "clocks", "open", "slew at TT, both modes: 112.3 ps at u_classify.u_luma_store.g_entry[61].value[8], 13 of 37,275 pins over 60 ps"
   "lvs", "open", "628 groups of shorted nets, one joining VDD and VSS; opens, ports and wells pass"
   "routing", "open", "11,320 rule markers in 32 items (end-of-line keep-out M2 3,180, metal spacing M3 2,033), 1,150 shorts, no open net"
   "record", "n/a", "figures written to runs/signoff.csv"

The miss in the slack check: the enable pin of an ASAP7 ICG cell is timed by
a library setup check, so the command reports it as a setup item, although
OpenSTA's own path report names the endpoint a clock gating check. A first
start of this run with a ``setup/*`` row was stopped after 20 minutes, and
the row renamed, on that report's wording. The row is ``setup/*`` again;
no run has been made with it.

Own checks (``build/checks``, beside the command):

.. csv-table::
   :header: "Check", "Limit", "Run 31"

   "skew, every core sink", "80 ps", "144.3 SS, 104.1 FF (fail): flops up to 732.0 ps at SS; earliest u_stat_l0_b0_lo rclk 587.7 ps"
   "idle power ratio", "15%", "36.45% (11.92 of 32.71 mW; fail)"
   "SLVT share", "25%", "8.67% (16,700 of 192,616)"
   "gated flops", "90%", "98.00%"
   "utilization", "53 +- 3%", "53.51%"
   "clock slew at tree pins", "320 ps", "196.5 ps SS, 105.1 FF, 0 over"
   "scan shift", "every chain", "16 chains, 37,275 flops"
   "four-state", "no unknown", "0 unknown"

Run 29's own checks (``runs/18_signoff_29.rst``) were read on its broken
database: its skew of 104.5 ps came from clock nets without wires.
