Floorplan and global routing congestion (runs 09 to 11)
=======================================================

Run 08 never finished global routing, with the overflow in a band west of the
statistics columns. Runs 09 and 10 look for the cause at global routing of the
placement itself, before the clock tree, with a probe that runs the flow's
global router on ``3_place.odb`` for three congestion iterations
(``global_route -congestion_iterations 3 -allow_congestion``). The overflow in
the table is the router's total over all layers after those iterations.

Run 09: statistics columns at the east edge
-------------------------------------------

Run 09 is ``make cts`` at the RTL of commit 4e5f3b7 with the statistics columns
moved flush with the north-east corner and the dbk pins below them. Placement
was not timing-driven. The probe still overflowed badly::

  Layer     Resource   Demand    Usage   Total Overflow
  M2         1524533  1040117   68.23%    73168
  M4         1677709  1098252   65.46%   121558
  M6         1331693   754832   56.68%    35761
  M3/M5/M7  vertical   57.5%, 35.6%, 8.1%
  Total                                  231210

Overflow summed over 40 um squares (x to the right, north at the top) put it
between x 160 and 240 um, from the south edge to the north edge. The deblocked
rows stood at x 160 to 221 um on the north edge and the pre-filter row ran from
x 1 to 192 um on the south edge, each 84 um tall. The SRAMs close M1 to M4, so
between x 160 and 192 um every east-west route on M2 and M4 had to pass a band
58 um tall, and the rest took M6 over the SRAMs. The vertical layers, in
contrast, carry little, because the block's traffic runs along its long axis.

Run 09 went on through the tree with the old leaf balancing. It read flops from
624 to 804 ps and SRAM pins from 656 to 847 ps at SS after 11,075 balancing
buffers, worse than run 08: a buffer put in front of a large leaf's sinks slowed
it far past the target. Setup after the bounded repair was -208.7 ps
(621 endpoints), and hold repair inserted 28,666 buffers and left -127.8 ps at a
deblocked-row SRAM's write enable. The worst setup paths after the repair ran
from each unit's one reset flop to all of that unit's clock gate enables (up to
-232 ps) and from the CTU descriptor to rd_search's rate costs (-254 ps). Commit
8d444d4 changes both in the RTL.

Run 10: deblocked rows clear of the pre-filter row
--------------------------------------------------

Commit 2eaef06 starts the deblocked rows 12 um east of the pre-filter row
(x 204 to 264 um), so that no two SRAM rows overlap in x. The same probe:

.. csv-table:: Global routing of the placement, three congestion iterations
   :header: "Run", "Placement", "Reserve on M4, M6", "Demand", "M2", "M4", "M6", "Total overflow"

   "09", "not timing-driven", "25%", "4,910,924", "73,168", "121,558", "35,761", "231,210"
   "10", "not timing-driven", "25%", "4,783,062", "20,628", "56,682", "20,211", "97,848"
   "10", "not timing-driven", "10%", "4,583,408", "3,043", "12,534", "8,802", "24,464"
   "10", "timing-driven", "10%", "3,928,111", "519", "2,974", "2,515", "6,078"

The router's stock reserve of 25% on every layer suits M2, where the cells'
pins are, but M4 and M6 lose little to pin access. With 10% kept on M4 and M6
(``flow/pre_grt.tcl``, global routing only) the overflow fell by three quarters.
Timing-driven placement shortened the wiring by 14% and left 6,078 tracks,
nearly all under the deblocked rows (x 200 to 240 um, north). There
``u_dbk_row_0`` faced east into the pair's channel, so dbk_out's write data
from the west crossed it on M6. Run 11 turns that SRAM to face west.

Setup before repair, ideal clocks, on the run 10 placements::

  not timing-driven: wns -422.9  tns -234.8 ns  (dbk_out chroma_shift -> cr_ext)
  timing-driven:     wns -370.9  tns   -7.6 ns  (classify luma_store read_ptr -> luma_original, 25 endpoints)

Timing-driven placement costs about half an hour more and cuts TNS thirtyfold,
so the flow now places timing-driven.

Leaf balancing
--------------

The balancing of ``flow/clock_balance.tcl`` was changed (commit e83719e) to put
single-fanout BUFx2 in front of each early leaf's driver, as many as its
distance to the target asks, and tried on run 09's placement:

.. csv-table:: Clock arrival at SS after balancing, run 09 placement (ps)
   :header: "Balancing", "Flops, 1% to 99%", "Flops, min to max", "SRAM pins", "Buffers"

   "before", "545 to 708", "539 to 745", "577 to 683", "0"
   "buffer in front of the sinks", "635 to 730", "624 to 804", "656 to 847", "11,075"
   "buffers in front of the driver", "700 to 724", "689 to 760", "656 to 671", "15,707"

The SRAM pins now sit at their target (663.5 ps, 44 ps ahead of the flops'
707.5 ps), and all core sinks span 104 ps, against 80. The flops later than the
target were late before balancing and are left as built.

Run 11: RTL of 8d444d4, timing-driven placement
-----------------------------------------------

Run 11 is the flow of commit ebadd30 (first deblocked row facing west, 10% reserve
on M4 and M6 at global routing) on the RTL of commit 8d444d4 (kept reset copies
at the gates, the rate-cost and root-gate fixes), placed timing-driven.
Synthesis gave 149,416 cells with 36,444 flops, placed at 54.7% of the core.

Setup at SS with ideal clocks, before repair::

  wns max -264.11
  tns max -8961.64
  u_classify -> u_classify             n=  24 wns= -264.1  u_luma_store.read_ptr[0] -> luma_original[0]
  u_dbk_out -> u_dbk_out               n=  26 wns= -103.1  luma_select[11] -> luma_half[404]
  u_region_control -> u_region_control n= 100 wns=  -92.7  copy_pending -> u_side_store.bottom_side[83]

The reset fan-out paths of run 09 are gone. The worst path is the 64-entry FIFO
read of classify's luma originals (a 6-bit pointer fanned out to a 64:1
multiplexer of 40 bits), and the second the row port's luma select, which drove
210 multiplexer bits a bit; commit c17449f changes both after this run.

The tree balanced the flops to 663 to 693 ps (1% to 99%; 627 to 742 ps min to
max) with 11,711 buffers, but the SRAM gate copies that got a BUFx2 of their own
behind the gate overshot to 794 ps against a target of 627 ps, since an SRAM
clock pin loads 25 fF. All core sinks span 172 ps at SS with placement
parasitics. Commit 5d42a9b (``flow/clock_balance.tcl``) now gives those a
BUFx8; not yet run. Setup repair stopped at its bound at -134.1 ps (149
endpoints); hold repair inserted 30,882 buffers (+4.7% area) and left -105.8 ps
at a scan input of the luma FIFO entries. Afterwards, with propagated clocks::

  wns max -122.04
  tns max -7951.26
  u_org_buffer.out_valid -> u_luma_store.g_entry[27].u_gate.u_icg/ENA   -122.0
  rst_q_filter_control -> u_filter_control.u_control_gate.u_icg/ENA      -107.3

Both are gate enables: the FIFO entry gates decode the input valid in the same
cycle, and filter_control's gate still takes its unit's single reset flop.

Global routing of the placement (probe, three iterations) read 8,949 tracks
over, 7,200 of them at x 200 to 240 um under the deblocked rows: turning the
first row to face west did not lower it (run 10 timing-driven: 6,078). The nets
there are flat (no unit names) and run from x 160 to 240 um; they were not
traced further.

Global routing of the tree database (with 11,711 balancing and 30,882 hold
buffers) did not finish. The probe still overflowed after its three iterations and went on to drop the clock nets'
non-default rules (GRT-0273) and iterate again, and the flow's own global
routing stage was in its seventh extra iteration, about five minutes each, when
both were stopped. No overflow figure was printed for the tree database.

Not run here: detailed routing.
