Run 36: region start a cycle ahead, classify's first chroma copies
===================================================================

Run 36 is main at 8888b9f (RTL of 0b87c8d, the flow of run 35) laid out from
an empty flow folder with ``make final`` (3 h 57 min from synthesis to GDS),
then ``make signoff`` and ``make handoff`` over it. The machine was replaced
before the sign-off run's report and the own checks' log were copied out, so
this record holds the flow figures, the sign-off results printed before the
session ended, and the figures that ``--record`` wrote. No report excerpt of
the sign-off run is kept, and no figure here was read a second time.

Changes against run 35
----------------------

Run 35 missed setup at SS by 100.0 ps from region_control's descriptor valids
through the walker's start logic to the kept ``load_valid`` copies of its work
slices. In 0b87c8d ``start_fire`` is a kept flop loaded with ``start_next``,
the start term's value at the next edge, worked out from the next values of
``load_valid``, the two descriptor valids, ``next_first`` and ``take_done``.
The walker and the work slices each take a kept copy of it (``walk_start``,
``work_start``), and each slice's ``load_valid`` copy loads
``work_start | (slice_valid & !fire_ready)``. ``region_control_tb`` checks
``start_fire`` against the decoded term and every copy against its flop in
every cycle; three mutants of the new terms fail it. classify's chroma stage
data registers (hood, original, flags) moved on kept copies of
``chroma_slice_valid`` and ``chroma_stage_valid`` loaded with the flops'
own load terms.

Flow figures
------------

.. csv-table::
   :header: "Stage", "Run 36", "Run 35"

   "Synthesis", "151,306 cells, 3 min 50 s", "152,041 cells"
   "Placement (repair's final line)", "-46.5 ps at u_classify.chroma_original[1]; -49.5 in a separate timing of the placed database", "+1.6 ps"
   "After the tree and its repair", "-90.2 ps, TNS -1.94 ns (classify chroma_original and chroma_slice_entry, the chroma store's out_valid and read index); 15,201 balancing and 6,885 hold buffers", "-104.0 ps; 18,686 balancing buffers"
   "Global route, before and after its repair (60 min)", "-219.9 ps, -202.3 ps (3 endpoints, chroma_original[9]); overflow 514 tracks; no slew or load violation", "-79.5, -52.7 ps; 209 tracks"
   "Detailed route (90 min)", "82,636 violations after iteration 0, 13,860 after iteration 1", "81,941; 13,377"
   "Routed ECO (flow's extraction, SS)", "-111.0 ps before, -88.4 after the clock pass, -65.2 after the setup passes (TNS -1.08 ns); hold 0.0 ps; SLVT 7.31% of 198,729 cells", "-120.0, -100.0 (TNS -1.93 ns)"

region_control no longer appears among the worst paths at any stage. From
placement on, the worst endpoints are classify's chroma stage registers. The
placer put the slice valid's copy at x = 60 um beside ``chroma_slice_valid``
and the stage valid's copy at x = 354 um, since each copy still took its
load from the two flops' own control terms, so the loop between slice and
stage spanned about 300 um of the core. 99f6552 answers that: the copies
form their next values from themselves, and the slice entry loads on the
copies' term too.

Sign-off
--------

``make signoff`` ran the whole sign-off command with ``--record`` and the own
checks. Printed before the session ended:

.. csv-table::
   :header: "Check", "Result"

   "lock, size, design, structure, bench, coverage, equiv, crossings, rtl, mutants, placement, gatesim (20 of 20), grid, power, macros, parasitics, corners, ir", "pass"
   "frozen, rebuilt, antenna", "n/a"
   "slack", "open, 35 of 36 items passed"
   "electrical", "open, 7 of 13 items passed"
   "drc", "open, 3 of 17 items passed"
   "lvs", "open, 683 groups of shorted nets, VDD and VSS among them"
   "routing, clocks, record, own checks", "not seen"

The record step wrote these figures (``runs/signoff.csv`` format):
setup slack -65.2 ps and hold slack +0.05 ps, power 132.6 mW, cell area
29,332 um2, wire length 2.79 m, 195,794 timed and 1,754 excepted endpoints,
151,284 synthesized cells by the sign-off command's count. The one failing
slack item is taken to be setup in func mode at SS, the only one that the
flow's own timing showed below zero; its report was not read.

``make handoff`` wrote every view of run 36 and read each back: netlist of
187,596 instances, DEF of 550,382 instances, LEF 385.776 x 241.92 um with
341 pins, SPEF and Liberty at SS, TT and FF (154 setup and 154 hold arcs),
and the func and shift SDC, read back standalone and unchanged. These views
were not kept, since their RTL is no longer main's.

Against run 35, routed setup at SS is 34.8 ps better (-65.2 against
-100.0 ps) and still 52.9 ps worse than the -12.3 ps of run 31.
