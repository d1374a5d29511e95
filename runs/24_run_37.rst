Run 37: classify's chroma copies on their own loop
==================================================

Run 37 is main at f4794d3 (RTL of 99f6552, the flow of run 35) laid out from
an empty flow folder on a new machine with ``make final`` (3 h 36 min from
synthesis to GDS), then ``make signoff`` over it at f4794d3 (the stamps matched, so only the
whole sign-off command with ``--record`` and the own checks ran), and
``make handoff`` beside it.

Change against run 36
---------------------

On run 36 the worst paths from placement on were classify's chroma stage
registers. The kept copies of ``chroma_slice_valid`` and
``chroma_stage_valid`` that load the stage's data registers still took their
loads from the two flops' own control terms, so the placer put the slice
copy at x = 60 um beside ``chroma_slice_valid`` and the stage copy at
x = 354 um, and the loop between them spanned about 300 um. In 99f6552 the
copies form their next values from themselves: ``chroma_copy_out``,
``chroma_data_move`` and ``chroma_copy_load`` have the values of
``chroma_out_move``, ``chroma_stage_move`` and ``chroma_slice_load``, and
take only the store's valid, the lane handshake, the item index and the
slice's last index from outside. The slice entry (42 flops) now loads on
the copies' term too. ``classify_tb`` checks both copies against their flops
in every cycle, and failed on a copy load term without the index compare
(4,836 errors). The classify and back_chain unit benches and the top bench
(14 of 14, region cycles 149) pass.

Flow figures
------------

.. csv-table::
   :header: "Stage", "Run 37", "Run 36"

   "Synthesis", "152,168 cells, 3 min 44 s", "151,306 cells"
   "Placement (repair's final line)", "+0.1 ps (from -65.0 ps on 51 endpoints)", "-46.5 ps at u_classify.chroma_original[1]"
   "After the tree and its repair", "+0.1 ps (from -388.7 ps at dbk_out's left-ring gate copies' enables); 17,213 balancing and 6,736 hold buffers", "-90.2 ps, TNS -1.94 ns; 15,201 balancing and 6,885 hold buffers"
   "Global route, after its repair (54 min)", "setup -3.3 ps (TNS -6.5 ps), hold -5.1 ps; overflow 293 tracks after 5 iterations", "-202.3 ps; 514 tracks"
   "Detailed route", "82,614 violations after iteration 0, 13,783 after iteration 1 (1,447 shorts; 79 min)", "82,636; 13,860 (90 min)"
   "Routed ECO (flow's extraction, SS)", "-87.9 ps before (TNS -3.79 ns), -70.2 after the clock pass, +1.9 after the setup passes (TNS 0); hold -29.1 before, +1.1 after; SLVT 6.54% of 200,316 cells", "-111.0 ps before, -65.2 after (TNS -1.08 ns); hold 0.0 ps"

Every stage ends with setup met or within a few picoseconds of it, where
run 36 missed by 46 to 202 ps. Placement's repair started from -65.0 ps on
51 endpoints, none of them in classify's chroma stage. Before its repair the
tree stage read -388.7 ps on the enables of dbk_out's left-ring gate copies
(``left_enable`` is ``(ring_open & left_due[q]) | rst``, with the reset from
the synchronizer across the core), and global route's repair started from
-154.7 ps on a window row gate copy's enable; both repairs met them.

A timing of the final database with the flow's extraction (one corner a
session, propagated clocks, func mode) reads:

.. csv-table::
   :header: "Corner", "Setup", "Hold", "Slew over 320 ps"

   "SS", "+1.9 ps, region_control next_first to take_req", "+1.1 ps", "54 pins, worst 380.2 ps (_206747_/A2)"
   "TT", "+160.3 ps", "+6.6 ps", "4 pins, worst 348.6 ps"
   "FF", "+232.3 ps", "+1.4 ps", "4 pins, worst 339.1 ps"

Fourteen endpoints at SS lie within 10 ps: region_control's take request and
work slice registers, a filter window sample, the edge decision's QP average,
classify's luma store output stage and dbk_out's row port. No load or fanout
is over its limit. At TT, 7 flop clock pins read over 60 ps in the same
session (worst 87.5 ps, a classify luma store entry).

Sign-off
--------

The sign-off command took 1 h 43 min, 6,205 s of it in the routing check,
and ended SIGNOFF FAIL on one item that no pending row covered: hold at SS,
-1.4 ps in both modes on one of 78,089 endpoints, from ``scan_in[6]``
through ``scan_in_buffer_6`` to
``u_filter_control.g_chroma_line[0].u_line.p_t[18]/SI``. Sign-off takes the
port's input delay from an early clock pin (0.590 ns, a classify chroma stage
flop), so the 101 ps from the port to the scan input is 1.4 ps short of the
capture clock. The flow's routed ECO, with its own port constraints, read
hold +1.1 ps, and the input buffer is already RVT, the slowest flavor, so a
flavor swap can't mend it. The row is in ``signoff/pending`` now. Every other
failing item stood under its row:

.. csv-table::
   :header: "Check", "Result", "Figures"

   "lock, size, structure, bench, design, coverage, equiv, crossings, rtl, placement, gatesim, grid, parasitics, macros, corners, power, exceptions, constrained, sdc, ir, goals", "pass", "bench 14 of 14; coverage 99.9% lines, 99.6% branches; equiv 6 of 6; rtl 6 of 6; gatesim 20 of 20; crossings 12 of 12; IR drop 1.36% (9.5 mV) on VSS, 1.35% on VDD"
   "frozen, rebuilt, antenna, levels, faults, record", "n/a", "record wrote 18 figures to ``runs/signoff.csv``"
   "slack", "fail", "setup met everywhere: func SS +1.9 ps (region_control next_first to take_req), TT +163.1, FF +237.8; shift SS +1,616.9. Hold func and shift SS -1.4 ps (above), TT +2.4, FF +1.3"
   "mutants", "open (tool row)", "25 of 30 (83.3%), the same five survivors; control 19 of 20"
   "electrical", "open", "slew 54 pins over at SS, 4 at TT, 4 at FF, worst 380.2 ps; no load over"
   "clocks", "open", "slew at TT in both modes: 7 of 37,307 flop clock pins over 60 ps, worst 87.5 ps at a classify luma store entry"
   "drc", "open", "13 judged rules on 195 of 975 windows, 607 markers: M4.S.1 178, M4.S.2 176, M4.AUX.3 170, V4.S.1-2-3 39, M6.AUX.3 10, M5.S.2 8, M6.S.1 6, M6.S.2 6, V3.S.2 4, V6.S.1-2-3 4, V5.S.1-2-3 3, M3.W.1 2, V3.S.1 1"
   "lvs", "open", "696 groups of shorted nets, one joining VDD and VSS; opens, ports and wells pass"
   "routing", "open", "12,041 markers in 32 rule items (end-of-line keep-out M2 3,072, metal spacing M3 2,098), 1,337 shorts, no open net"

Own checks (``make own-checks`` beside the command): SLVT 6.93%; gating
97.91%; utilization 53.19%; tree-pin clock slew 198.5 ps; scan shift (16
chains, 37,307 flops) and four-state (84 samples, 0 unknown) pass. Two fail:

- skew 248.5 ps at SS (157.7 at FF) against 80 ps. The earliest sink is a
  statistics SRAM's ``rclk`` (``u_stat_l1_b0_hi``, 579.9 ps) and the latest
  ``u_classify.u_luma_store.g_entry[40].value[25]`` (828.4 ps). A listing of
  every sink's arrival at SS shows 11 flop clock pins after 700 ps and 28
  after 680 ps. Each of the 11 is driven by a long-wire buffer (``wire41350``,
  ``wire41330``, ``wire41355``, ``wire41366``, ``wire41347``, ``wire41284``)
  that is in the tree stage's database and not in the placed one, so the
  tree stage's clock net repair put it between a luma store entry gate copy
  (and one ``region_control.read_word`` flop) and flops placed far from it.
  Without those 11 the spread is about 102 ps. Run 35 read 83.6 ps;
- idle power 35.45% against 15% (31.46 mW workload, 11.15 mW idle); run 35
  read 34.57%.

``make handoff`` wrote every view of run 37 and read each back: netlists of
189,183 instances, DEF of 551,646 instances, LEF 385.776 x 241.92 um with
341 pins, SPEF and Liberty at SS, TT and FF (154 setup and 154 hold arcs
each), and the func and shift SDC (1,036 and 1,034 lines), each read back
standalone and unchanged when written again.

Against run 35 and the figures that the README gave before this run: routed
setup at SS is met (+1.9 ps against -100.0 ps, and against the -12.3 ps of
run 31); worst slew is lower (380.2 against 393.7 ps) on one pin more at SS
(54 against 53) and far fewer at TT and FF. These are worse: skew (248.5
against 83.6 ps), judged DRC markers (607 against 461, in 13 rules on the
same number of windows), lvs shorts (696 against 663 groups), idle power
(35.45 against 34.57%) and synthesized cells (152,168 against 152,041, the
copies added in classify and region_control). Hold at SS, met in run 35
(+1.8 ps), misses by 1.4 ps.
