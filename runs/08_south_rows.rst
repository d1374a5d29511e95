Runs 12 to 15: every row SRAM on the south edge
================================================

Run 11 overflowed in global routing by 8,949 tracks, 7,200 of them over the
first deblocked row. Counting the nets in run 11's placement (``scripts/probes/crossing_nets.tcl``) whose pins all lie
north of the deblocked rows' bottom edge and on both sides of x = 212 um gave
1,158 nets across the rows, and their named pins were mostly dbk_out's own (436
west, 106 east) and the SRAMs of the second and third row (154). dbk_out had
spread to both sides of the rows (1,845 of its cells west of them in the north
band, 955 east), and over an SRAM only M6 runs east-west, at about 14 tracks a
micron.

Commit 5a74a7d moves the three deblocked rows to the south edge, where they
continue the pre-filter row in the same pin-facing pairing: the first faces the
last pre-filter SRAM across a 10 um channel, the second stands back to back
with it, and the third faces the second. The test pins move east of them. No
SRAM now stands in the north band, and the floorplan check wants every row SRAM
on the south edge (it fails run 11's placement on that item).

Run 12: flow of 5a74a7d, RTL of c17449f
---------------------------------------

Synthesis gave 144,560 cells and 40,665 um2 (19,663 of it SRAMs). Placement
(timing-driven) put the core at 54.3% and passed every floorplan item except the
link input distance (44.7 um against 20). Global routing of the placement, as a
probe with three extra iterations, read 144 tracks over in 139 gcells, against
8,949 in run 11.

Setup at SS with ideal clocks, before repair::

  wns max -116.96
  tns max -14444.49
  u_classify.u_luma_store.out_valid -> u_classify.u_luma_store.slot_open[44]/D   -117.0 (178 endpoints)
  u_region_control.ctu_desc_valid -> u_region_control.walk_luma_offset[2]/D      -43.9
  u_rd_search.token_class[27] -> u_rd_search.left_hot[1]/D                       -35.8

The first is the FIFO's pop reaching 64 slot flops through the next count and the
write pointer compare; commit 65a613d replaces it with a one-hot write pointer.

Clock tree and balancing (``flow/clock_balance.tcl`` of commit 5d42a9b)::

  Before balancing: 36358 flop clock pins arrive from 565.0 to 744.9 ps (1%, 50%, 99%: 595.9 668.7 729.5)
  Before balancing: 32 sram clock pins arrive from 612.7 to 748.7 ps
  Flop target arrival 729.5 ps, SRAM target 685.5 ps
  After balancing: 36358 flop clock pins arrive from 703.2 to 785.3 ps (1%, 50%, 99%: 721.8 732.0 758.4)
  After balancing: 32 sram clock pins arrive from 679.5 to 811.3 ps
  Inserted 10860 balancing buffers

Twenty-six SRAM clock pins land within 30 ps of their target, but six pre-filter
SRAMs stay 75 to 95 ps late (759 to 781 ps after repair): their gate copies were
late before balancing, and moving them two levels up the tree was not enough.
All core sinks then span about 120 ps at SS against 80.

Setup repair ended at -73.4 ps by its own two-corner measure; read again at SS
alone with placement parasitics it is -106.5 ps, TNS -17.1 ns::

  u_region_control.load_valid -> u_region_control.area_cfg[24]/D                  -106.5 (329 endpoints)
  rst_q_filter_control -> u_filter_control.g_chroma_line[1].u_line.next_p_write[0]  -89.3
  u_core_reset.sync_q -> u_dbk_out.g_luma_row[15].u_row_gate.u_icg/ENA              -78.1
  u_classify.u_luma_store.out_valid -> u_classify.luma_original[5]/D                -68.3

load_valid is a single SDFHx1 driving the enables of about 330 flops, and its
clock arrives at 826 ps, 95 ps after the mean, at the end of a 135 ps leaf wire of
region_control's root gate. dbk_out's gates still OR in the top-level reset flop.

Hold repair inserted 28,852 buffers (+4.5% area) and stopped at -64.6 ps, TNS
-47.3 ns, on scan inputs of the kept reset copies. Read at FF alone, 9,464
endpoints miss hold, worst -140.5 ps, mostly scan inputs (dbk_out 2,835, filter
window 1,279, classify 1,168, rd_search 925). The worst path shows the cause: an
ungated flop whose clock comes through 13 delay buffers of the register tree
(396 ps at FF) launches into a flop behind region_control's root gate whose clock
comes through long leaf wires (566 ps at FF). The balancing evens out arrivals at
SS, and wire delay does not scale with the corner as buffer delay does, so at FF
the wired branches fall behind the buffered ones. The two branches part at the
clock port, so no pessimism is removed.

Global routing of the tree database converged: no overflow after the extra
iterations, 2,900,311 um of wire, 27 minutes in the router and 50 in the stage.

Detailed routing at 12 threads did not finish. Pin access took about 20 minutes,
and the first iteration then grew to 49 GB on this 48 GB machine, where the
kernel's out-of-memory killer stopped it 52 minutes in, at 60% of the first
iteration with 69,683 violations counted so far::

  Completing 10% with 0 violations.        memory = 23357.55 (MB)
  Completing 20% with 32742 violations.    memory = 39881.16 (MB)
  Completing 50% with 66549 violations.    memory = 44167.33 (MB)
  Completing 60% with 69683 violations.    memory = 46480.53 (MB)
  Command terminated by signal 9
  Peak memory: 48980596KB

A second run at 7 threads read 22.2 GB at 10% of the first iteration (23.4 GB
at 12 threads) and passed 39 GB nine and a half minutes in, before 20%, where
it was stopped. The memory follows the routing, not the thread count: it jumps
once violations appear, so fewer threads will not fit this database on the
machine. Where the violations gather was not read.

The idle power check (``make check-idle_power``) on run 12's tree netlist, with
placement parasitics, read 25.25% against 15: 25.8 mW of standard-cell power in
the workload and 6.5 mW idle, of which 5.5 mW is in combinational cells, the
clock buffers above the gates among them. Run 08 read 22.0%; the 10,860
balancing buffers of the ungated branches and the tree above the gates toggle in
idle too. Splitting the idle window's power by cell (``scripts/probes/power_split.tcl``, same activity file, TT)::

  tree buffers on ungated nets   3,057 cells   4.409 mW
  flops                         36,554 cells   1.021 mW
  balancing buffers             10,855 cells   0.651 mW
  logic                        122,553 cells   0.213 mW
  clock gates                      350 cells   0.132 mW
  tree buffers behind gates      4,786 cells   0.091 mW
  hold buffers                  28,852 cells   0.004 mW

Two thirds of the idle power is the BUFx12 tree that carries the clock to the 350
gates and the ungated flops (synchronizers, link registers, activity flops and the
kept reset copies), spread over the whole die. The ratio needs that part cut by
more than half: smaller buffers above the gates, and fewer ungated sinks spread
across the die.

The other own checks on run 12's tree database (``make check-slvt check-gating
check-utilization check-skew check-clock_slew``, placement parasitics)::

  CHECK slvt PASS 4.91 25
  CHECK gating PASS 98.12 90
  CHECK utilization FAIL 59.73 53+-3.0
  CHECK skew FAIL 166.9 80        (143.1 ps at FF)
  CHECK clock_slew PASS 280.8 320.0

Utilization rises from 54.3% placed to 59.7% with the 10,860 balancing and
28,852 hold buffers.

Runs 13 and 14: placement of the later RTL
------------------------------------------

Both use the flow of 5a74a7d. Setup at SS with ideal clocks, before repair:

.. csv-table::
   :header: "Run", "RTL", "WNS ps", "TNS ns", "Worst path"

   "12", "c17449f", "-117.0", "-14.4", "luma store out_valid to slot_open"
   "13", "b5baaf1", "-249.5", "-16.9", "region_control r_index to top_data"
   "14", "65a613d", "-341.1", "-28.5", "chroma store out_valid to chroma_original"

The worst paths of runs 13 and 14 are mostly wire: in run 14, seven BUFx6f each
drive 20 to 30 fF of wire at 80 to 120 ps apiece between classify's chroma FIFO
and its reader, which the placer put far apart. The logic depth of these paths
is small; they follow where the placer puts each unit, which changes from run to
run as the netlist changes. The placed figure of the specification (-45 ps) is
not met by any of the three.

Run 15: tree of the RTL of 3fed8b4
----------------------------------

Run 15 takes the RTL of commit 3fed8b4 (kept copies at the FIFO entry gates,
filter_control's gates and region_control's load and walker start, one-hot
FIFO write pointers) through the same flow to the tree. Synthesis gave 144,233
cells. Placed at SS with ideal clocks::

  wns max -162.93
  tns max -5588.76
  u_classify.u_chroma_store.out_valid -> u_classify.u_chroma_store.count[2]/D   -162.9 (64 endpoints)
  u_dbk_out.region[8] -> u_dbk_out.u_luma_stream.buffer[213]/D                  -78.5
  u_region_control.r_index[1] -> u_region_control.top_data[0]/D                 -75.3

Balancing set the flops to 720.3 to 752.7 ps (1% to 99%) with 12,567 buffers,
and the SRAM pins to 676.6 to 823.2 ps, again with late pre-filter SRAMs. Setup
repair ended at -16.3 ps by its own measure, and hold repair inserted 29,014
buffers and stopped at -73.5 ps. Read at SS alone with propagated clocks::

  wns max -115.63
  tns max -5228.66
  par_ready -> u_param_out.busy_q/D                                             -115.6
  u_region_control.r_index[2] -> u_region_control.top_data[0]/D                 -70.1
  dbk_ready -> u_dbk_out.u_link.dbk_data[28]/D                                  -61.3 (41 endpoints)
  org_valid -> u_link_in.u_org.out_data[35]/D                                   -50.9 (59 endpoints)
  u_classify.u_luma_store.out_valid -> u_classify.luma_original[12]/D           -26.8

Against run 12, TNS after the tree falls from -17.1 to -5.2 ns and the gate
enable paths are gone. The worst paths now start at ready and valid inputs that
enable many flops at once, and at region_control's top-row index.

Not run here: detailed routing of runs 13 to 15, and the tree of runs 13 and 14.
