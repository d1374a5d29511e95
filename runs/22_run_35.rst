Run 35: window-gate enable copies, repeatable synthesis, whole sign-off
=======================================================================

Run 35 is main at 60be92a laid out from an empty flow folder (``make
final``, 3 h 40 min from synthesis to GDS), then ``make signoff`` over it:
the whole sign-off command with ``--record`` and the own checks beside it.
It is the first layout with three changes made against run 34's reports.

Changes against run 34
----------------------

Window row-gate enables (RTL, 096f564 and 60be92a). On run 34, routed setup
at SS missed by 122.7 ps on 165 of the 198 enable pins of dbk_out's output
window row gates and their tile copies. One flop, region_control's
``area_copy``, drove all of them through an OR with the core reset: its clock
came 244 ps after the gates' clock (behind region_control's root gate and
four balancing buffers), and the wire and buffers to the far tiles took
0.70 ns. Timing run 34's database again at SS with the sign-off parasitics
showed that the reset's path to the same pins, from the reset synchronizer
through the same OR and buffer tree, arrived 0.2 ps inside its cycle, so
copying ``area_copy`` alone would only have moved the miss. region_control
now holds 31 kept enable flops, one for each row gate, on the free-running
clock, each loading ``rst_next | (!rst && copy_fire)``, which equals
``area_copy | rst`` in every cycle, and each row gate opens on its flop with
no gate after it. The gates' reset term is now region_control's reset, one
edge after dbk_out's: the window registers have no reset, so they load from
the second reset edge and once after reset, while no area is in the window.
``region_control_tb`` checks the copies against ``area_copy | rst`` in every
cycle after the first edge. The check failed, as it should, on a copy loaded
one edge late. A copy loaded from ``copy_pending`` in place of ``copy_fire``
passes the unit bench, whose stand-in rarely holds ``area_ready`` low while
a copy waits, but fails the full bench (``test=resets``, dbk word mismatch).
Bench 14 of 14; the region_control, front_filter and dbk_out unit benches
pass; mutants 25 of 30 with the same five survivors as before.

Repeatable synthesis (``flow/synth_names.tcl``, 096f564). The canonical
netlists of two syntheses of one checkout held the same lines in different
orders. Run step by step, the front end and hierarchy gave identical files,
and ``splitnets`` in the project's canonicalize hook gave a different order
in each run (it follows object addresses). That order reached ABC, which is
why one RTL gave 150,773, 151,117 and 151,694 cells. Yosys's ``sort`` after
``splitnets`` puts each module's objects in name order. With it, two
syntheses of one checkout gave byte-identical netlists (twice: on the RTL
of 3eb34b3, and at 60be92a), and a second clean build of 60be92a to placement
in another folder gave the same global placement and the same placed
database as run 35, byte for byte (``3_3_place_gp.odb`` and
``3_place.odb``). The tree, global and detailed routing stages were not run
twice.

Slew repair after hold repair (``flow/post_grt.tcl``, 096f564). On run 34's
global routes, the setup and hold repairs left 49 pins over the slew limit
after the first slew repair had cleared them. A second ``repair_design``
after the hold repair, and a reroute of what it moved, left 9 in run 35.

Flow figures
------------

.. csv-table::
   :header: "Stage", "Run 35", "Run 34"

   "Synthesis", "152,041 cells, 4 min 17 s", "151,117 cells"
   "Placement (repair's final line)", "+1.6 ps", "+1.0 ps"
   "After the tree and its repair (repair's final line, placement parasitics)", "-104.0 ps at u_classify.chroma_original[3]; 7,579 hold buffers; 18,686 balancing buffers", "-23.9 ps; 19,632 balancing buffers"
   "Global route, before and after its repair", "-79.5 ps before, -52.7 ps after (TNS -0.73 ns); overflow 209 tracks after 5 iterations; 9 slew violations", "-143.6, -105.6 (TNS -6.52 ns); 476 tracks; 49 slew violations"
   "Detailed route", "81,941 violations after iteration 0, 13,377 after iteration 1 (1,306 shorts), 83 min", "81,031; 12,993 (1,206 shorts)"
   "Routed ECO (flow's extraction, SS)", "-120.0 ps before, -100.0 after (TNS -1.93 ns); hold +0.2 ps; SLVT 7.30%", "-114.2, -122.7 (TNS -9.41 ns); hold +1.6"

The tree stage's worst path (placement parasitics, SS) ran from classify's
``chroma_slice_valid`` to the chroma original register, 886 ps of data with
long wires from the slice flop to the chroma stage's load selects, and the
slice clock 88 ps after the stage clock. After global routing and the
routed ECO the worst path is inside region_control:

- from ``ctu_desc_valid`` through the walker's start logic
  (``start_fire``, ``load_valid_next``) to the kept ``load_valid`` copies of
  its work slices (``g_work_slice[*].slice_valid``), 888 ps of data, of which
  about 0.4 ns is wire and buffers: region_control's registers are spread
  over the core, since they feed every unit;
- timed with the flow's extraction of the routed database, before
  sign-off: -100.0 ps at SS, TNS -1.93 ns; +35.8 ps at TT and +120.6 at FF.
  Hold is met at every corner (+1.8 SS, +3.3 TT, +0.2 FF). 53 pins are over
  the 320 ps slew limit at SS (worst 393.7 ps), 29 at TT and 43 at FF.
  11 flop clock pins are over 60 ps at TT (worst 64.3 ps).

The window-gate enables that set run 34's figure meet with about 180 ps.

Router violations by layer (``5_route_drc.rpt``): M2 5,708, M3 4,392,
M4 1,737, M1 549, M6 409, V3 293, V4 140, M5 76, V5 34, V2 18, V6 16, M7 5;
by kind: end-of-line keep-out 5,090, metal spacing 3,329, recheck 1,836,
end-of-line spacing 1,314, shorts 1,306, cut spacing tables 479, cut
shorts 22. Half of them lie in 50 of 218 bins of 20 um, most in the
north-west quarter (x 20 to 120 um, y 120 to 200 um).

Sign-off
--------

``make signoff`` over run 35's build folder (the stamps matched, so only the
sign-off command with ``--record`` and the own checks ran, 1 h 36 min, most of
it the routing check at 5,567 s) ended SIGNOFF FAIL. The only item that
failed outside its row is the mutants check's pending row, under which
nothing failed: in this run the check proved a fifth survivor (the window
strip-hit gate's test pin inverted) equivalent, so the full draw passed with
25 of 29 caught (86.2%, bar 85%). Its proof took 28.9 s of PDR under a fixed
36 s CPU limit that ``patience`` does not scale. Run on the same RTL beside
the flow at ``-j 4``, and once more at patience 8 beside this sign-off run,
the same proof stopped at 10 to 11 s, and the check caught 25 of 30 (83.3%).
The figure so follows machine load, and the row stays for the CI run, which
shares the machine with the flow (``signoff/pending`` gives the row's reason,
marked as a tool matter). Every other failing item stood under its row:

.. csv-table::
   :header: "Check", "Result", "Figures"

   "lock, size, bench, structure, design, placement, coverage, equiv, crossings, rtl, gatesim, grid, parasitics, corners, macros, power, exceptions, constrained, sdc, ir, goals", "pass", "bench 14 of 14; coverage 99.9% lines, 99.6% branches; equiv 6 of 6; rtl 6 of 6; gatesim 20 of 20; crossings 12 of 12; IR drop 1.36% (9.53 mV) on VSS, 1.26% on VDD"
   "frozen, rebuilt, antenna, levels, faults, record", "n/a", "record wrote 18 figures to ``runs/signoff.csv``"
   "mutants", "fail", "the pending row had nothing under it (above); control draw 95%"
   "slack", "open", "setup/func/SS -100.0 ps, 52 of 78,062 endpoints, TNS -1.93 ns (region_control walker start to the work slices' load_valid copies); TT +35.8, FF +120.6; shift SS +69.9; hold +1.8 SS, +3.3 TT, +0.2 FF in both modes"
   "electrical", "open", "slew 53 pins over at SS, 29 at TT, 43 at FF, worst 393.7 ps; no load over"
   "clocks", "open", "slew at TT in both modes: 11 of 37,307 flop clock pins over 60 ps, worst 64.3 ps"
   "drc", "open", "13 judged rules on 195 of 975 windows, 461 markers: M4.AUX.3 150, M4.S.2 142, M4.S.1 104, V4.S.1-2-3 34, V6.S.1-2-3 8, M6.S.1 6, M5.S.2 4, M6.AUX.3 4, V3.S.2 3, M6.S.2 2, V5.S.1-2-3 2, M3.S.6 1, V3.W.1 1"
   "lvs", "open", "663 groups of shorted nets, one joining VDD and VSS; opens, ports and wells pass"
   "routing", "open", "11,537 markers in 33 rule items (end-of-line keep-out M2 3,129, metal spacing M3 2,049), 1,231 shorts, no open net"

Own checks on run 35 (``make own-checks`` beside the command): skew 83.6 ps
at SS (62.9 at FF) against 80, from a statistics SRAM's write clock at
623.0 ps to a dbk_out top-ring flop at 706.6 ps (fail; run 34 read 160.1);
idle power 34.57% against 15% (fail; 31.44 mW workload, 10.87 mW idle);
SLVT 7.73%; gating 97.91%; utilization 53.15%; tree-pin clock slew 195.4 ps;
scan shift (16 chains, 37,307 flops) and four-state pass.

``make handoff`` then wrote every view of run 35 and read each back: LEF
385.776 x 241.92 um with 341 pins, netlists of 189,776 instances, DEF, SPEF
and Liberty at SS, TT and FF (each model with 154 setup and hold arcs), and
the func and shift SDC, each read back standalone and unchanged when written
again.

Against the figures that the README gave before run 34: routed setup at SS
is -100.0 ps against -12.3 ps (run 31), so it is still worse; skew (83.6 ps
against 144.3), worst slew (393.7 ps against 485.5) and judged DRC markers
(461 in 13 rules against 487 in 12) are fewer, in one rule more.
