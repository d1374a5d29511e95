Run 27: make signoff from a clean checkout of bc1f2c7
=====================================================

Run 27 is ``make signoff`` in a fresh clone of commit bc1f2c7 beside the
project's other folders, with an empty build folder. It is the first layout
with the three fixes of runs 24 to 26 (test_mode buffered by the flow, SRAM
supply stacks with the denser M8/M9 mesh, every register bit kept through
synthesis), and the first run made with ``--record``. The clone stood where
the locked limits are found, so the lock check ran this time.

The flow
--------

.. csv-table::
   :header: "Stage", "Ended", "Elapsed"

   "synthesis", "13:37", "6.4 min"
   "floorplan, macros, taps, grid", "13:44", "6 min"
   "placement (global 23.0, repair 9.6, detailed and its repair 11.6 min)", "14:30", "45 min"
   "clock tree and repair", "14:55", "25 min"
   "global route", "15:15", "20 min"
   "detailed route, first iteration at 14 threads", "16:31", "75 min, 48.9 GB peak"
   "fill, final stage (22.5 min), GDS", "16:56", "25 min"

The run started at 13:30, so the flow took 3 h 26 min. A global route of
run 28 ran beside the detailed route, which pushed up to 28 GB into swap.

.. csv-table::
   :header: "", "Run 23 (a2be886)", "Run 27 (bc1f2c7)"

   "Synthesized cells with the SRAMs, cell area", "146,210, 21,229 um2", "148,636, 21,573 um2"
   "Setup at placement, after its repair", "-18.2 ps (run 20)", "-18.6 ps (2 endpoints)"
   "Balancing buffers, hold buffers", "18,796, 5,842", "20,650, 8,081"
   "Setup after the tree and repair", "-26.3 ps (run 20)", "-47.2 ps (7 endpoints)"
   "Global route overflow after 5 iterations", "1,457 tracks", "377 tracks (M6 353)"
   "Setup at global route", "not recorded", "-94.9 ps (TNS -1.03 ns)"
   "Router violations after its first iteration", "110,937", "98,144"

The global router's overflow fell from 1,457 to 377 tracks. With the SRAM
grids stacking straight to M8, the core's M6 straps no longer cross the SRAM
row, which was where run 22's overflow lay, and what is left is in the
statistics SRAMs' channel. The detailed router's first iteration left 11.5%
fewer violations, still in the middle of the logic.

.. image:: routed_27.png
   :width: 600

Run 27 from its GDS (M7 red, M6 orange, M5 green, M4 blue, M3 light blue,
M2 grey). The M6 straps of the core grid fill the logic area at this scale.

Sign-off
--------

``signoff run signoff/hacksaw_dbf.toml -j 12 --record`` ran from 16:57 to
19:16, with the own checks beside it. The routing check's 24 strip runs
again came last (8,384 s). The verdict line::

  SIGNOFF FAIL hacksaw_dbf (not signed off): 19 passed; failed: rtl,
  electrical, record; open: mutants, routing, ir, drc, lvs, slack, clocks;
  not applicable: frozen, antenna, rebuilt, levels, faults

Two of the three failures are pending rows with nothing left under them. The
rtl check now proves every register and SRAM input of the final netlist
against the RTL, and the record check wrote ``runs/signoff.csv`` (18
figures), so both rows come off the list and the file is committed. The
third is new: the electrical check's port_buffers item found scan_in[15]
wired straight to its first flop. Scan stitching runs after the flow buffers
its ports, so a scan input had a buffer only where repair happened to add
one (a hold buffer on scan_in[14], a wire buffer on scan_in[0]). Main now
puts a kept buffer on every scan input when it stitches (e7afaf6).

.. csv-table::
   :header: "Check", "Run 22 / 23", "Run 27"

   "setup, SS / TT / FF", "-388.1 / -120.1 / -59.7 ps", "-167.7 ps (445 endpoints, TNS -13.38 ns) / +62.0 / +154.8 ps"
   "hold, SS / TT / FF", "-13.7 / -19.5 / -25.7 ps", "met / -4.3 / -11.7 ps (9 endpoints in all)"
   "electrical slew, pins over at SS", "8,087, worst 50.5 ns", "5,081, worst 625.5 ps"
   "clocks, flop clock slew at TT", "17 pins, worst 296.1 ps", "8 pins, worst 79.5 ps"
   "ir, VDD / VSS", "7.87% / 6.17%", "3.19% / within 3%"
   "routing, rule markers / shorts", "89,360 / 18,679", "79,158 / 16,354"
   "lvs, shorted groups", "4,944", "5,146"
   "drc, judged markers (171 windows)", "6,256 in 23 rules", "4,949 in 25 rules"
   "rtl", "5,403 registers fail", "every item proved"
   "mutants, all / control", "83.3% / 95%", "83.3% / 95%"
   "power on the workload, TT", "129.5 mW", "129.6 mW"
   "lock", "not applicable (clone elsewhere)", "pass"

The test_mode fix shows in the electrical figures: the clock gates' SE pins
read 622 ps at worst, against 50.5 ns. What remains is mostly SE pins (3,457
of 5,081 at SS) on the test_mode and scan_en trees, which were buffered at
placement and have no design-rule repair after the tree stage. The stacked
SRAM supply brings VDD's drop to 3.19%, at a flop in the first pin-facing
channel of the pre-filter row, and VSS within the limit. Setup improved by
220 ps with no change to the setup repair, most likely because routing
detoured less; run 22's worst path ran through a repair buffer on a
detoured net.

Own checks
----------

.. csv-table::
   :header: "Check", "Limit", "Run 22 / 23", "Run 27"

   "skew over every core sink, SS / FF", "80 ps", "200.7 / 163.9 ps", "171.0 / 94.4 ps (fail)"
   "SLVT share", "25%", "4.63%", "4.26%"
   "flops behind a clock gate", "90%", "97.98%", "98.00%"
   "utilization", "53 +- 3%", "59.41%", "59.45% (fail)"
   "clock slew at tree pins", "320 ps", "304.7 ps", "125.2 ps"
   "idle-to-workload power", "15%", "33.78%", "32.47% (fail)"
   "scan shift, 16 chains", "every flop", "36,971 flops", "37,275 flops"
   "four-state run", "no unknown", "0", "0"

Not run
-------

Nothing was left out of the sign-off command. The drc check's deck ran on
its 171 default windows of the 851, as in run 22.
