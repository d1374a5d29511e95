Run 28: a core for 53% routed, M7 straps, and four cells left out
=================================================================

Run 22 filled 59.41% of the first core once routed, against 53 +- 3, and its
router left most of its violations in the middle of the logic, where M4
carried 77% of its tracks and M6 62% while M5 and M7 had room. Run 28 builds
the same RTL and flow as run 27 (commit bc1f2c7) with four changes, judged at
global route. It has not been detail-routed.

The changes
-----------

- Outline. The core is sized from run 22's routed area (28,883 um2 of cells and
  19,663 um2 of SRAMs, about 1% more once every register bit is kept) at 53%:
  383.62 x 239.76 um, 888 rows of 7,104 sites, still 1.6:1, in a
  385.776 x 241.92 um die. The floorplan, pin and grid scripts find their
  positions from the core, so only ``flow/config.mk`` changes. The bump feed
  points are regenerated from the new floorplan (315 VDD and 228 VSS points,
  since VSS bumps sit 25 um in from VDD's).
- Grid. In the logic the M8 mesh reached the M5 straps through stacked vias,
  which put an M6 landing every 5.4 um on the tracks under each M8 strap.
  ``flow/pdn.tcl`` now brings the mesh down through M7 straps (0.544 um on a
  10.8 um pitch) onto the M6 straps, and the SRAM grids keep their stacks.
- Cells. AO221x1, AO222x2, AO32x1 and OA222x2 carried 7,048 of run 22's M1 and
  M2 markers on 3,992 cells, at 6 to 11 times their share of the area, from
  conflicts between their own pin stubs that padding can't reach. They join the
  flow's don't-use list.
- Global-route reserve. M4 goes back to the platform's 25% (it was 10%), so
  that crowding there shows at global route, and M7 drops to 10%. M6 stays at
  10%.

Figures
-------

Run 27 is the clean build of bc1f2c7 (``runs/15_clean_signoff_27.rst``), the
same flow on the first core. Both ran at 8 threads to global route.

.. csv-table::
   :header: "", "Run 27 (bc1f2c7)", "Run 28"

   "Synthesized cells with the SRAMs", "148,636", "151,227"
   "Synthesized area, cells + SRAMs", "21,573 + 19,663 um2", "21,755 + 19,663 um2"
   "Placed, before the tree (own floorplan check)", "55%", "48.8% (every item passes)"
   "Setup at placement, before / after repair", "-252.5 / -18.6 ps", "-156.4 / -41.2 ps (1 endpoint)"
   "Gate copies, balancing buffers, hold buffers", "868, 20,650, 8,081", "1,070, 20,568, 7,031"
   "Flop clock arrivals before balancing, SS", "488.4 to 721.5 ps", "500.7 to 709.8 ps"
   "Setup after the tree and its repair", "-47.2 ps (7 endpoints)", "-13.6 ps (3 endpoints)"
   "Global route overflow after 5 iterations", "377 tracks (M6 353)", "617 tracks (M6 567)"
   "Global route wire length", "2,903,716 um", "3,095,196 um"
   "Global route usage M2 / M3 / M4 / M5 / M6 / M7", "52.3 / 54.5 / 50.5 / 31.3 / 39.9 / 6.2%", "54.9 / 52.3 / 44.8 / 25.9 / 41.1 / 4.8%"
   "Setup at global route", "-94.9 ps (TNS -1.03 ns)", "-132.1 ps (TNS -4.44 ns)"

The global router's overflow is in different places. Run 27's lies in the
statistics SRAMs' channel (324 of 374 tracks in the report, x 320 to 360 um).
Run 28's lies over the pre-filter luma SRAMs (187) and the deblocked-row SRAMs
at the east end of the row (356, x 240 to 280 um, y 0 to 80 um), where M6 is the
only east-west layer. Neither run has overflow in the middle of the logic. In
run 22 the global router's overflow did not predict where the detailed router
failed (``runs/12_routed_signoff.rst``), so these figures decide nothing by
themselves.

Leaving out the four cells costs 2,591 cells (1.7%) and 183 um2 at
synthesis. The 7% of extra wire length comes with the larger core, and the 25% reserve
on M4 moves east-west wire from M4 to M6. Setup at global route is 37 ps
worse. Run 28's worst path is the luma-store read select into its output
stage, as in run 22, and run 27's is dbk_out's row-port step counter into
its write data.

.. image:: cts_28.png
   :width: 600

Run 28 after the tree, each unit in its own colour (``scripts/layout_picture.py``).

Not run
-------

Detailed routing, the final stage, sign-off and the own checks have not
run on this layout. The grid's new V6 and V7 arrays (cut pitch 0.34 by 0.08 um
between M6 and M7, 0.078 um between M7 and M8) have not been through the drc
check, and the static drop of the new grid has not been measured.
