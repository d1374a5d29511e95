Runs 12 to 17: detailed routing in chunks, and setup repair after placement
============================================================================

Detailed routing of run 12
--------------------------

Run 12 (flow of 5a74a7d, RTL of c17449f) had stopped out of memory in the
first routing iteration. We gave the machine a 64 GB swap file and ran the
route stage again at 12 threads. The first iteration now finished, in 2 h 8 min
and 47.2 GB at its peak (with up to 19 GB of it in swap), with 125,828
violations::

  Viol/Layer        M1     M2     M3     M4     M5     M6    V3    V4
  CutSpcTbl          0      0      0      0      0      0  2900  1962
  EOL                0   5572   2116   2113    264     60     0     0
  Metal Spacing    692   3124   7111   5605   1009    625     0     0
  Recheck           46   9239   6712   2727    984    235     0     0
  Short              0  12788   4214   6611    942   1065   114   202
  eolKeepOut         0  26619   7204  10223   1260    214     0     0
  Total wire length = 2502714 um, 2,754,659 vias

Most of them are on M2 and M4, the horizontal layers next to the cells' pins,
where the placement is densest (59.7% after the tree). The router writes
nothing until its last iteration, and at this rate the thirty iterations of
the stage would have run well past the time left in the sitting, so we stopped
the run at the start of the second iteration.

The route stage now runs in chunks (``flow/route_chunk.tcl``, commit ecee09f).
Each chunk starts from the database that the last one wrote, routes to a given
iteration and writes its own database, so that a stopped run loses one chunk at
most. The router keeps the wires that it finds. On the kit's gcd design, a first
chunk ended at 63 violations; a second chunk from its database kept the wire
length (763 um) and the 49 violations that it found through its first three
iterations, and cleared them in the fourth, a guides-tiles iteration, as a
single run did in its fourth. A resumed chunk therefore repeats the early
iterations of the router's schedule before it gains. Chunk 0 of run 12 (the
first iteration alone, 11 threads) then ran again from the global route and
wrote ``5_2_route_chunk0.odb`` after 2 h 50 min (2 h 33 min in the
iteration), 48.6 GB at its peak. It ended with the same 125,828 violations,
type by type, as the run at 12 threads. The next chunk starts from that
database.

Run 16: placement of the RTL of 480b15e
---------------------------------------

Commit 480b15e reworks the link ports (an input pin reaches only a flop or one
2:1 level), keeps each kept copy in its own generate block (synthesis had
merged equal bits of kept vectors, so one push copy drove all 64 entry gates of
a FIFO), and reads the deep original FIFOs through a two-entry ring. Placed by
the flow of main at three threads, setup at SS with ideal clocks::

  wns max -234.95
  tns max -3971.63
  u_classify.u_chroma_store.out_valid -> u_classify.chroma_original[7]/D        -235.0 (34 endpoints)
  u_region_control.ctu_desc_valid -> u_region_control.g_work_slice[2].slice_valid/D  -101.6 (33)
  u_dbk_out.u_row_port.step[1] -> u_dbk_out.u_row_port.dbk_row_wd[84]/D         -36.3
  u_rd_search.left_file -> u_rd_search.left_hot[1]/D                             -35.4

Every port path now has slack (par_ready +110 ps, dbk_ready +46.6, the valid
inputs +342 or more). The worst path is placement: the chroma store's valid
flop drives an OR3x4 at 199 ps and an OR3x1 at 220 ps over about 800 ps of
wire in all, because the gates keep the sizes that synthesis gave them until
the tree stage repairs. Setup repair on the same database, with ideal clocks
(``repair_timing -setup``, 300 iterations at most, five minutes at three
threads)::

  wns max -38.48
  tns max -144.27
  Design area 44863 um^2 55% utilization.
  u_classify.u_chroma_store.out_valid -> u_classify.chroma_original[7]/D        -38.5 (8 endpoints)
  u_stat_accumulate.u_stat_l0_b0_hi.u_macro/rdata_out[25] -> ...word_q[34]/D    -1.0

That is within the placed figure of the specification (-45 ps). The flow now
makes this repair after detailed placement (``flow/post_place.tcl``); CI skips
it, since it judges constraints and the floorplan. CI's checks on run 16's
placement (constraints in both modes, the early sign-off run, the floorplan
check) passed, but for the link input distance, which is pending (48.8 um).

Run 17: the flow of main
------------------------

Run 17 takes the flow of 3c69ed3 (the placement repair in the flow) and the
RTL of 480b15e to the tree. Global placement gave the same database as run 16
(-234.95 ps before repair), and the flow's own repair, with both corners
loaded, ended at -60.4 ps at SS (TNS -0.35 ns), against -38.5 for the probe,
which had the slow corner alone::

  u_classify.u_chroma_store.out_valid -> u_classify.chroma_original[7]/D        -60.4 (10 endpoints)

The path still crosses about 400 ps of wire between the store and the chroma
stage, so the next commit puts a one-word register slice beside each stage.

Balancing set the flops to 691.7 to 726.5 ps (1% to 99%) with 9,157 buffers,
against 12,567 in run 15, and the SRAM pins to 648.3 to 794.0 ps. Setup repair
after the tree ended at -59.7 ps by its own measure, and hold repair inserted
29,402 buffers (+4.5% area) and stopped at -87.8 ps on a deblocked-row SRAM's
write data. Read at SS alone with propagated clocks and placement parasitics::

  wns max -62.36
  tns max -1966.17
  u_region_control.ctu_desc_valid -> u_region_control.load_chroma_word[4]/D     -62.4 (42 endpoints)
  u_dbk_out.u_row_port.dbk_row_wd[83] -> scan_out[0]                             -57.9
  u_classify.u_chroma_store.out_valid -> u_classify.chroma_original[1]/D        -37.2 (9)
  u_core_reset.sync_q -> u_dbk_out.u_row_port.u_state_gate.u_icg/ENA             -34.6

Against run 15 (-115.6 ps, TNS -5.2 ns) the setup figures roughly halve. Hold
at FF alone is worse: 10,391 endpoints miss, worst -189.0 ps (run 12: 9,464
and -140.5), four fifths of them at scan inputs (dbk_out 3,014, classify 1,092,
filter window 1,002, filter control 837, rd_search 808), for the cause given in
``08_south_rows.rst``. The scan output path is a chain's last flop far from its
pin. The own checks on the tree database (placement parasitics)::

  CHECK utilization FAIL 59.93 53+-3.0
  CHECK slvt PASS 4.25 25
  CHECK gating PASS 97.98 90

Not run here: the skew, clock slew and idle power checks of run 17, and its
global and detailed routing.

Run 18: a slice beside each classify stage
------------------------------------------

Commit df7056f gives each classify lane a one-word register slice for its
originals, placed beside its stage, so that the stage's load reads only the
slice's valid. Placed by the flow of 3c69ed3 at four threads, 146,210
synthesized cells (36,971 flops). Before the placement repair the flow read
-92.5 ps, and after it, at SS alone with ideal clocks::

  wns max -3.62
  tns max -9.67
  u_classify.chroma_slice_valid -> u_classify.chroma_original[8]/D     -3.6 (3 endpoints)
  u_region_control.ctu_desc_valid -> u_region_control.fire_armed/D     -2.9

This meets the placed figure of the specification (-45 ps). Run 18 has not
been taken to the tree. Its placement is ``placed_18.png``: classify's cells
(orange) fill the channels between the pre-filter SRAMs and the west band,
and dbk_out (red) spreads over the middle and the south-east corner.
