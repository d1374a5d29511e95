Runs 12 and 19: routing in one call, and a tree with fewer buffers
==================================================================

Resuming a routed chunk
-----------------------

The second chunk of run 12 (iterations 0 to 4 from the database of the first
chunk, 11 threads) did not gain anything. After 20 minutes of pin access it
started the router's first iteration again, and reached 10% after 12 minutes,
where the first run had taken 6. Then it stopped on pins that had lost their
access points under the wires of the first chunk::

  [ERROR DRT-1231] Pin u_dbk_out.luma_half\[148\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin u_dbk_out.g_left_ring\[2\].luma_samples\[20\]$_DFF_P_/D does not have access point

A resumed call repeats the full first iterations of the router's schedule on
a design of this size, so chunks would not shorten the route even where they
ran, and they can stop on pin access. The flow therefore routes in one call of
the flow's own detailed-route stage again (commit 85f4d2b, ``ROUTE_THREADS``
= 10), with its antenna repair, and ``flow/route_chunk.tcl`` is gone. Run 12 was
routed again from its global route in one call to measure how the router
converges past its first iteration (see below).

Where the first iteration's violations are
------------------------------------------

Run 12's report after the first iteration lists at most 10,000 violations of
each type. Matching the M1 and M2 ones against the cells that they touch
(``build/drcprobe``, instance boxes from the global-route database) shows that
they follow the cell type, not the unit or the buffers that the tree added:

.. csv-table::
   :header: "Cells", "Count", "M1/M2 violations per cell"

   "AO221x1", "797", "1.0"
   "OA222x2", "2,174", "0.84"
   "AO32x1", "363", "0.45"
   "OA22x2", "8,118", "0.41"
   "OA211x2", "6,860", "0.31"
   "OR4x1, OR3x1, AND4x1", "4,945", "0.19 to 0.29"
   "OAI22x1", "5,977", "0.21"
   "SDFHx1 (scan flops)", "36,554", "0.15"
   "AO21x1", "6,366", "0.15"
   "two-input gates, buffers", "about 100,000", "0.03 to 0.06"
   "hold and balancing buffers", "39,707", "0.03"

These cells have four to seven pins on M1, and where two of them abut, their
pins take more M2 tracks than the row offers. ``flow/padding.tcl`` gives each of
these masters one free site on either side in every legalization (detailed
placement, the tree stage and global routing), about 2,000 um2 of spacing or
2.5% of the core. It has not been through detailed routing yet.

Run 12 in one call
------------------

Routed again from its global route in one call (10 threads, alongside other
work), run 12 passed 90% of its first iteration after 2 h 16 min at 44 GB, with
the same counts as before at each tenth (88,588 at 90%). We stopped it there,
since its netlist is older than main and the next iterations would have taken
the machine for the rest of the sitting; how fast the router converges after
its first iteration on this design is still unmeasured.

Run 19: the tree rebuilt on run 18's placement
----------------------------------------------

Run 17 had shown what the tree did wrong (``09_routing_chunks.rst``): flops
on buffered branches came early at FF and flops behind gates with long leaf
wires came late, and scan chains, stitched by location alone, joined such
branches in 25,036 of their 36,885 hops. The placer had also left each gate on
average 66 um from its flops, and 250 of the 356 gates had flops spread over
more than 50 um (one drives 2,788 flops over 327 x 224 um, with eight tree
levels and 169 ps of spread behind it). Four trees (B to E) were built on run
18's placement, each with all the fixes that the last one's arrivals and hold
paths called for. E is the flow of commit 85f4d2b without the padding:

- scan chains keep each gate's flops per 60 um tile together (1,421 hops
  between gates);
- every gate is copied once per 60 um tile of its flops, at their centroid
  (1,302 gates), and the new enable loads are buffered before the tree; spread
  behind a gate falls from about 20 to 3 ps, insertion at SS from about 670 to
  530 ps before balancing;
- leaves of at most 12 flops within 20 um, gates clustered 8 within 40 um, no
  level balancing (reported obsolete by this OpenROAD, CTS-0132) and no dummy
  loads (about 2,300 inverters that drove nothing);
- balancing reads arrivals at SS and FF and gives each early leaf the buffer
  count that minimises the larger of its two errors, and no longer hoists late
  leaves, which had made some 110 to 120 ps later; clock wires over 40 um are
  buffered before arrivals are read, for the clock slew limit;
- hold repair may not break setup (in C it put buffers behind the core reset
  flop and cost 45 ps on the gate enables).

Placement parasitics, each corner loaded alone; skew without derates, as the
skew check reads it:

.. csv-table::
   :header: "", "Run 17", "Run 19 D", "Run 19 E"

   "Setup at SS after repair, WNS / TNS", "-62.4 ps / -2.06 ns", "-25.7 / -0.12", "-31.9 / -0.31"
   "Hold at FF before repair, endpoints / worst", "20,472 / -202.9 ps", "1,517 / -123.3", "1,353 / -84.4"
   "Hold at FF and SS after repair", "10,412 / -189.0 ps at FF", "none", "none"
   "Hold buffers / balancing buffers", "29,402 / 9,157", "8,550 / 14,069", "8,163 / 20,100"
   "Utilization after the tree", "59.93%", "59.07%", "59.61%"
   "Skew SS / FF", "193.8 / 218.0 ps", "120.7 / 114.1", "116.6 / 71.6"
   "Clock slew check", "not run", "fails at FF, 328.0 ps", "passes, 197.2 ps"
   "SLVT / gated flops", "4.25% / 97.98%", "4.44% / 97.98%", "4.59% / 97.98%"

The worst setup paths of E are an SRAM read enable that the SRAM lead leaves
31.9 ps short (``u_stat_accumulate.bank_state[2]`` to ``u_stat_l1_b0_lo``
``ren_in``), classify's slice valid into its chroma originals (-31.6),
``par_ready`` into ``u_param_out.filled_q`` (-18.4) and the core reset flop into
the dbk_out gate copies (-18.2), a net that now reaches four times as many gates.

Skew at SS is 116.6 ps against 80: the flops alone span 25 ps between their
1st and 99th percentiles, and the rest is about nine late leaves behind the
luma store's gates (704 to 727 ps against a 99th percentile of 674) and the
SRAM lead. Utilization misses because the tree and its repairs add about
3,800 um2 (tree buffers 1,500, balancing 1,470, hold 600, gate copies 263),
where 56% would allow 1,060. Idle power, routing and timing on extracted
parasitics were not measured on E.

Idle power of run 19 E
----------------------

The idle power check on E's netlist (placement parasitics at TT, the bench of
765d199) reads 33.46% against 15%: 29.69 mW in the workload window and 9.94 mW
idle, against 25.25% in run 12. Walking the tree from the clk port (the
probe ``scripts/probes/power_split.tcl`` now does so; its earlier version sorted
cells by net name, put many buffers behind gates among the free-running ones,
and so overstated run 12's free-running tree as 3,057 cells where the walk
finds 696)::

  free-running tree buffers (560 BUFx12)    688 cells   7.26 mW
  balancing buffers on free nets            488 cells   0.80 mW
  flops on the free clock (414 in link_in)  717 cells   0.99 mW
  clock gates                             1,295 cells   0.49 mW
  buffers and flops behind gates         61,640 cells   0.17 mW
  hold buffers and logic (leakage)      132,949 cells   0.19 mW

The free nets carry 6.5 pF, 2.8 pF of it the clock pins of the 1,295 gates,
and 692 of the gate copies drive 16 flops or fewer; the copies cost about
3.4 mW against run 12. Estimates from the same data: BUFx4 in place of the
free-running BUFx12 saves up to 3.3 mW (measured by swapping, before any slew
or skew repair), copying a gate only for tiles of more than 16 flops about
2.1 mW, and gating the ungated flops (link_in above all, 1.8 mW) about 3.1 mW.
Two of the three together reach 15 to 19%; all three about 9%. None of them is
in the flow yet.

Run 20: the flow of main from run 18's floorplan
------------------------------------------------

Run 20 takes run 18's floorplan (same RTL and floorplan hooks) through the
placement and tree stages of commit 5bb148a: link input registers at their
pins, scan chains by clock branch, padding of the pin-dense cells without the
placement optimizer, and the tree of run 19 E. The padding first stopped the
placement stage: ``improve_placement`` left 12 padded flops against their
neighbours and the stage's check failed (DPL-0033), while ``detailed_placement``
alone passed it, so the optimizer is now off. Placement repair ended at -18.2 ps
(two corners loaded). After the tree, placement parasitics, each corner alone::

  setup at SS    wns -26.32 ps   tns -644.5 ps
  hold           none at SS or FF, after 5,842 hold buffers (RSZ-0032)
  skew           83.1 ps at SS, 69.3 ps at FF (CHECK skew FAIL 83.1 80)
  balancing      18,796 buffers
  CHECK utilization FAIL 59.41 53+-3.0
  CHECK slvt PASS 4.63 25
  CHECK gating PASS 97.98 90
  CHECK clock_slew PASS 197.2 320.0

The worst setup paths now all start at the core reset flop and end on the
enables of dbk_out's gate copies (-19 to -26 ps), whose number the copies per
tile multiplied; classify's slice valid follows at -17.6 ps. The spread at SS
falls from 116.6 ps in E to 83.1, with the flops from 682.8 to 701.4 ps (1% to
99%) and the SRAM pins 640.3 to 662.7 ps. ``cts_20.png`` is run 20 after the
tree.

A second tree on the same placement balanced with HB4xp67 delay cells
(about 52 ps at SS for the area of a BUFx4) as well as BUFx2, and freed the HB
cells for hold repair. It used 13,106 balancing cells instead of 18,796 and
6,981 hold cells, but saved only 0.17 points of utilization (59.24%), and its
coarser steps left skew at 158.1 ps at SS and 100.4 at FF, with setup at
-34.9 ps, so the flow keeps BUFx2.

The idle power check on run 20's tree netlist (placement parasitics) reads
33.54%: 29.35 mW in the workload window and 9.85 mW idle, as for E.

Global routing of run 20 was started at the end of the sitting and was still
in its extra iterations against overflow (15 of 30) when this record was
written; detailed routing and the checks on a routed database have not run.
