Run 29 through the sign-off command and the own checks
=====================================================

Run 29 (``runs/17_route_repair_eco.rst``: flow of ca7e9e4, ECO of 0259ae9,
main at a2f5165) was checked on its final database, netlist, SPEF and GDS in
the kept build folder, whose stage stamps matched main.

What was run
------------

- ``make own-checks`` on run 29's final database: all eight own checks ran
  to their CHECK line (figures below).
- ``signoff run signoff/hacksaw_dbf.toml -j 12 --record --out
  build/signoff/full``, started 04:09. Its standard output went into a pipe
  that was closed after the first 40 lines, and the command ended at 09:15
  after its last check without writing ``report.json`` or a verdict. Its
  tools' own reports stayed in the output folder and were read for the
  timing and IR figures below; no other check's figure from that run is
  quoted. The command was started again at 09:19 with its output in a file,
  and stopped at 09:57, before its layout checks, since the session's time
  was up. By then it had printed: lock, size, design (14 of 14), bench (14 of
  14), structure (7 of 7), coverage (3 of 3), equiv (6 of 6), rtl (6 of 6),
  placement (4 of 4) and crossings (8 of 8) pass; mutants is open on its
  pending row (25 of 30 of the full draw, against 85%); rebuilt, frozen and
  antenna are not applicable. The rtl check, which failed in run 27 on a
  stale pending row, passes.
  For most of its time the first run shared the machine with run 30's router
  (below), which slowed both.

Own checks
----------

.. csv-table::
   :header: "Check", "Limit", "Run 29", "Run 27"

   "skew, core clock, every sink", "80 ps", "104.5 SS, 75.1 FF (fail)", "171.0 SS, 94.4 FF"
   "idle power ratio", "15%", "36.75% (11.78 of 32.05 mW; fail)", "32.47%"
   "SLVT share", "25%", "8.66% (16,675 of 192,616)", "4.26%"
   "gated flops", "90%", "98.00% (36,529 of 37,275)", "98.00%"
   "utilization", "53 +- 3%", "53.51% (29,553 um2 cells, 19,663 SRAMs, 91,976 core)", "59.45%"
   "clock slew at tree pins", "320 ps", "196.5 ps (SS), 101.6 (FF), 0 over", "125.2 ps"
   "scan shift", "every chain", "16 chains, 37,275 flops shifted", "pass"
   "four-state", "no unknown", "84 samples, 0 unknown", "pass"

Skew. The probe ``skewhist`` (a copy of the skew check that prints every
arrival, not kept) read the flops at SS from 610 to 690 ps, 99.9% of them
between 620 and 670, and the SRAM clock pins from 585.8 to 642.3 ps. The
earliest sinks are the read and write clocks of ``u_stat_l0_b0_lo`` (585.8 and
586.2 ps), which their gate copy drives directly: the tree stage gave them no
balancing buffer, so a flavor swap can't move them. The deblocked-row SRAMs
are the latest SRAM pins (620 to 642 ps), up to 30 ps later than the plan's
lead of 44 ps at SS before the flops' median.

Idle power. The free-running part of the core clock (from the port to the
first clock gate) holds 1,370 buffers, 650 of them BUFx12 in LVT, feeding
1,408 clock gate copies and 715 ungated flops. No gate feeds another (the
specification, section 10.4, keeps gates uncascaded for enable timing), so at
idle the whole tree down to every tile's gate copy keeps toggling. The
clock ECO's swaps to SLVT raised the idle figure from run 27's 9.89 mW to
11.78 mW.

Sign-off figures read from the tools' reports
---------------------------------------------

Timing (``timing/MODE/CORNER/sta.tsv``), worst slack and violating endpoints:

.. csv-table::
   :header: "Mode, corner", "Setup", "Hold"

   "func SS", "-14.3 ps (2 endpoints; dbk_out row port write data)", "-20.5 ps (9; filter_control.control_active)"
   "func TT", "+172.1 ps", "-14.7 ps (15; dbk_out luma row samples)"
   "func FF", "+240.7 ps", "-25.9 ps (132; 115 at the data inputs of the deblocked-row SRAMs 0 and 1)"
   "shift, each corner", "met", "as func"

Against run 27, setup at SS went from -167.7 ps (445 endpoints) to -14.3 ps
(2). Hold at FF got worse (-11.7 to -25.9 ps): the flow's ECO read +0.1 ps
with both corners loaded from one SPEF, while sign-off times each corner
from its own extraction, and the late deblocked-row SRAM clocks take hold
margin from their inputs.

Static IR (``ir/VDD.log``, ``ir/VSS.log``), with the bump pattern of the plan:
1.97% on VDD (13.8 mV) and 1.35% on VSS (9.5 mV), against 3%. Run 27's grid
read 3.19% on VDD; main's grid brings the mesh down through M7 straps.

Detailed-route violations after the router's second iteration
(``5_route_drc.rpt``, 13,068): end-of-line keep-out 4,002 (M2 3,180, M3 943,
M4 779 and above), metal spacing 3,350 (M3 2,035, M1 495, M6 351), recheck
markers 1,743, shorts 1,264 (M2 568, M3 335, M4 252, M6 78), end-of-line
spacing 1,227 and cut spacing on V3 to V6 446. They are spread over the logic
north of the SRAM row, at most 258 in a 20 um square.

Run 30
------

Run 30 routed run 29's global route again with a third router iteration
(``ROUTE_END_ITERATION`` = 2, commit c0d1446). It started at 06:36 beside the
first sign-off run; the router needs about 43 GB and the machine has 47, so
both ran on swap. Its first iteration gave the same 79,758 violations as run
29's (the router repeats at a fixed thread count) in 98 minutes instead of
67, and its second iteration reached 20% in 33 minutes. At that pace it could
not end in the session, so it was stopped at 09:00, and run 29's routed
database stays in place. The router and a sign-off run are not to share the
machine.

SRAM clock pins in the routed ECO
---------------------------------

``flow/route_eco.tcl`` now also moves each SRAM clock pin towards the plan's
lead (44 ps before the flops' median at SS, as the tree stage sets it), by
swapping the buffers between the pin and its gate copy that feed that pin
alone. A trial of the whole ECO on run 29's routed database, in a scratch
work folder with the flow's fill-stage command, printed (arrivals at SS with
the SDC's derates, from the flow's own extraction)::

  [INFO FLW-0977] Clock ECO SRAM pins before: 32 from 617.0 to 675.7 ps at SS, goal 651.5.
  [INFO FLW-0978] Clock ECO: 77 buffers swapped at SRAM clock pins.
  [INFO FLW-0977] Clock ECO SRAM pins after: 32 from 617.0 to 666.6 ps at SS, goal 651.5.
  route_eco after: setup -12.3 ps (TNS -44.1 ps), hold 0.2 ps, SLVT 8.20% of 203771 cells

Against run 29's own ECO, hold after the clock step went from -6.2 to -0.0 ps
and the final TNS from -52.8 to -44.1 ps; setup stays at -12.3 ps. The
earliest pin (617.0 ps) is one that its gate copy drives directly, which the
ECO can't move, and the latest SRAM pins stay 15 ps late of the goal once
their buffers are all SLVT. Sign-off has not timed this trial; the next
routed run carries it.
