Run 22: the first routed database, GDS and sign-off on the layout
=================================================================

Run 22 takes run 21's global route (run 20's tree, the flow of 5bb148a, RTL
df7056f) through the router's first iteration, fill, the final stage and
the GDS, with the flow of commit 7d96dc0, and then runs every sign-off group
and the project's own checks on the result. It is the first run of this
design with a layout to judge. It is not clean: the router stopped after its
first iteration with its violations, as the flow now asks.

Routing
-------

The detailed router ran with ``DETAILED_ROUTE_END_ITERATION`` = 0 at 14
threads: 68.6 minutes for the stage, 60 of them in iteration 0, 47.7 GB peak
with up to 25 GB in the swap file. Its figures equal those of run 21's first
iteration exactly (the same thread count), so the router is repeatable here::

  [INFO DRT-0199]   Number of violations = 110937.
  Total wire length = 2644333 um.
  Total number of vias = 2733547.

M2 holds 53,269 of the violations, M3 26,115, M4 20,697 and M5 to M7 5,719
(table in ``11_first_route.rst``). Fill took a minute and the GDS merge 52 s.

The final stage stopped once on its own SPEF::

  [ERROR STA-1670] .../6_final.spef line 38393, syntax error

The line names a clock-gate copy's net, ``u_row_store_g_dbk_row_gate\_2\__u_store_gate...``.
``flow/pre_cts.tcl`` had built the names of the 24 SRAM gate copies and their
nets from the gate's name with its escaped brackets, and kept the
backslashes. The copies now drop them, and ``flow/pre_final.tcl`` renames the
24 objects in older databases, so the final stage (23 minutes, 7.8 GB)
completed on run 22's database without a new route. The GDS written after the
rename has the same size as the first and differs only in its header date.

``congestion_22.png`` is the final stage's congestion map with the router's
violations marked (``final_congestion.webp.png`` of the flow's reports,
scaled to 900 pixels with ``convert -resize 900x -colors 128``).
``routed_22.png`` is the GDS drawn by ``scripts/gds_picture.py`` at a width of
1,000 pixels, M2 to M7 in colour (M7 red, M6 orange, M5 green, M4 blue, M3
light blue, M2 grey), each layer over the one below. The violations
lie where the routing is densest, in the middle of the logic above the
pre-filter SRAMs and in the channels between them, where M6 carries most of
the wire.

Sign-off
--------

``signoff run signoff/hacksaw_dbf.toml`` in two parts on this database:
every group but drc and lvs (``-j 8``, 3 h 16 min), and drc and lvs
(``-j 2``, 1 h 33 min). The RTL groups (lock, design, bench, coverage,
mutants) ran in CI at f98cebc on the same RTL and bench. The first part's
verdict line::

  SIGNOFF FAIL hacksaw_dbf (not signed off): 14 passed; failed: routing, ir, slack,
  clocks, electrical, goals; open: rtl; not applicable: frozen, antenna, rebuilt,
  levels, faults; not run: lock, design, bench, coverage, mutants, drc, lvs, record

The power check reports 129.5 mW at TT on the workload run, 99.3 mW of it
in the SRAMs, 16.9 mW in the clock network and 3.2 mW of leakage.

.. csv-table::
   :header: "Check", "Result", "Time reported"

   "size, structure", "pass", "79 s, 109 s"
   "equiv (final netlist against the synthesized one)", "pass, 6 of 6", "266 s"
   "gatesim (synthesized and final netlists, three random and an all-ones start)", "pass, 20 of 20", "1,564 s"
   "crossings", "pass, 8 of 8", "2,095 s"
   "rtl (final netlist against the RTL)", "open, 4 of 6 (5,403 registers, 8 SRAM write enables)", "2,388 s"
   "lvs", "fail: 4,944 shorts", "633 s"
   "antenna", "not applicable: the kit has no antenna rules", ""
   "frozen, rebuilt", "not applicable: nothing frozen, no rebuilt views", ""
   "drc (171 of 851 windows)", "fail: 6,256 markers in 23 rules; gds/wires and gds/cells pass", "5,601 s"
   "parasitics, corners, grid, placement", "pass", "up to 5,345 s"
   "slack", "fail, 27 of 36 items", "5,210 s"
   "electrical", "fail, 1 of 13 items", "5,198 s"
   "ir", "fail: 7.87 % on VDD, 6.17 % on VSS (at most 3 %)", "8,968 s"
   "clocks", "fail, 14 of 16: 17 flop clock pins over 60 ps at TT", "8,048 s"
   "power, macros, sdc, constrained, exceptions", "pass", "up to 8,051 s"
   "routing", "fail, 4 of 46 items: 89,360 rule markers, 18,679 shorts, no open net", "11,742 s"
   "goals", "error: no bench_region_cycles figure, since this part left the bench group out", "0 s"
   "levels, faults", "not applicable: no hardened block, no planted fault", ""

The rtl check gives the same counts as on run 20's tree database. The lvs shorts are the router's: its report lists 24,143
short markers, which lvs counts as 4,944 groups of joined nets. One group joins VDD
and VSS through signal nets.

Timing
------

The slack check, with the extracted parasitics of each corner:

.. csv-table::
   :header: "Mode, corner", "Setup", "Hold"

   "func, SS", "-388.1 ps, 864 endpoints, TNS -69.7 ns", "-13.7 ps, 4 endpoints"
   "func, TT", "-120.1 ps, 75 endpoints", "-19.5 ps, 6 endpoints"
   "func, FF", "-59.7 ps, 12 endpoints", "-25.7 ps, 51 endpoints"
   "shift, SS / TT / FF", "met (+5.4 ns at SS)", "as in func"

Run 20's tree database read -26.3 ps at SS with placement parasitics. The
worst routed path runs from classify's luma-store read select to its output
stage::

     3   74.2604    0.1109    0.0581    0.9164 ^ place36965/Y (BUFx6f_ASAP7_75t_L)
     6   29.9787    0.0999    0.3051    1.2216 ^ place36964/Y (BUFx5_ASAP7_75t_L)
     ...
                                        -0.3881   slack (VIOLATED)

One repair buffer takes 305 ps there: its input net crosses the congested
middle of the core and the router's detours load it with 74 fF. The other
worst paths are of the same kind (classify's chroma slice valid, the core
reset into dbk_out's gate enables). The hold misses come from
config_shadow's settings into region_control and from two scan inputs; no
hold repair ran after routing.

The electrical check finds 8,087 pins over the 320 ps slew limit at SS. The
worst, at 50.5 ns, are the SE pins of the clock gates: ``test_mode`` drives
all 1,342 of them from the port with no buffer tree, because the flow's port
buffering (``buffer_ports``) leaves out inputs under case analysis. The rest lie on long and detoured nets
of the congested core. One flop output, a luma-store entry, carries 50.2 fF
against its limit of 46.1 fF.

The own checks
--------------

``make own-checks`` on ``6_final.odb``, ``6_final.v`` and the final stage's
SPEF (``CHECKS_OUT=build/checks22``):

.. csv-table::
   :header: "Check", "Limit", "Run 22 (routed)", "Run 20 (tree, placement parasitics)"

   "skew, all core sinks, SS / FF", "80 ps", "200.7 / 163.9 ps (fail)", "83.1 / 69.3 ps"
   "SLVT share", "25%", "4.63%", "4.63%"
   "flops behind a clock gate", "90%", "97.98%", "97.98%"
   "utilization", "53 +- 3%", "59.41% (fail)", "59.41%"
   "clock slew, every tree pin", "320 ps", "304.7 ps (shift, SS)", "197.2 ps"
   "idle to workload power", "15%", "33.78% (fail): 10.27 mW idle, 30.40 mW workload", "33.54%"
   "scan shift", "16 chains", "all 36,971 flops shifted", "same"
   "four-state after reset", "no unknown", "84 samples, 0 unknown", "same"

The skew check crashed at both corners on its first run (OpenROAD in
``pinVertices``): with a SPEF, ``get_property`` found no timing graph. It now
updates timing first (commit c839ab9); the figures above are from that rerun.
The earliest sink is still an SRAM clock pin (611.5 ps at SS,
``u_stat_l0_b0_lo``), planned early, and the latest a luma-store entry flop
(812.2 ps), 30 ps later than with placement parasitics.

IR drop
-------

The ir check feeds each rail from the plan's bumps (120 VDD and 108 VSS
points) and gives 7.87% on VDD (55.1 mV at the statistics SRAM
``u_stat_l1_b0_hi`` in the east column) and 6.17% on VSS. The worst drop per
40 um square of the VDD map, north at the top::

  0.5  0.6  0.6  0.6  0.6  1.0  1.6  3.1  5.9
  1.1  0.8  0.6  0.6  0.6  1.0  1.9  4.4  7.9
  1.0  0.9  0.8  0.7  0.8  0.8  1.4  3.4  6.4
  5.0  5.4  5.0  4.8  4.5  4.5  3.2  3.4  5.7
  5.7  5.8  5.6  5.8  5.3  4.9  3.8  3.9  6.7  2.3
  6.0  6.1  5.7  5.8  5.1  5.2  3.6  1.5  1.0  1.0

The logic to the north-west stays under 1%; the whole south SRAM row and the
east statistics columns drop 5 to 8%. The macro grids over the SRAMs and the
rails that run between them are therefore the first suspects. This was not
traced further in this run.

What went unchecked
-------------------

The goals check could not judge the throughput figure in this split run;
the whole command in one run would carry it over from the bench group. The
database was not taken through further router iterations, timing repair
or an ECO, since the violations come from congestion that a new floorplan or
a smaller design has to remove. No test-mode buffer tree was added. The
whole flow was not rebuilt from a clean checkout in this run: the databases
up to global routing are run 20's and 21's, made by the flow of 5bb148a and
the routing commits that followed it.
