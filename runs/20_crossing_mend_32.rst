Run 32: the crossing mends laid out
===================================

Run 32 is the layout of main's RTL from a clean build folder: the register
bank and config shadow of 0452a0e (a commit withdraws the bank's own
transfer, the status word holds through a core reset, and no status goes out
after a core reset before the first transfer is taken), with the flow of
ca7e9e4 unchanged. Every stage reran because the RTL changed. A first start
on fe9b414 was stopped in placement when the new crossing bench found the
old acknowledge after a short core reset, and the flow started again on
0452a0e.

Stages
------

.. csv-table::
   :header: "Stage", "Ended", "Elapsed"

   "synthesis (150,773 cells, 41,344 um2 with SRAMs by Yosys's count)", "23:30", "5.4 min"
   "floorplan, macros, taps, grid", "23:33", "3.4 min"
   "placement (global, timing- and routability-driven, 19.7 min; repair_design 7.5 min; detailed with setup repair 5.7 min)", "00:07", "34 min"
   "clock tree, balancing and repair", "00:35", "27 min"
   "global route (5 iterations) and its bounded repair", "01:22", "47 min"
   "detailed route, iterations 0 and 1 at 14 threads (48.9 GB peak, with swap)", "02:47", "84 min"
   "fill-stage ECO (flavor swaps)", "02:57", "8 min"
   "final stage and GDS", "03:19", "16 min"

Timing through the tree
-----------------------

.. csv-table::
   :header: "", "Runs 29 and 31 (df7056f)", "Run 32 (0452a0e)"

   "Setup at placement, before / after repair", "not recorded / -41.2 ps", "-84.8 / +3.1 ps"
   "Balancing buffers", "20,568", "15,388"
   "Flop clock arrivals after balancing, SS", "683.8 to 714.4 ps", "652.7 to 744.9 ps (1%, 50%, 99%: 656.2, 666.5, 676.3)"
   "SRAM clock pins after balancing, SS", "644.4 to 661.7 ps", "612.3 to 639.2 ps"
   "Setup after the tree and its repair", "-13.6 ps", "-14.8 ps (8 endpoints, ENA of dbk_out's chroma stream buffer gate copies)"
   "Hold after the tree's repair (10 ps margin)", "not recorded", "-16.9 ps, TNS -40.2 ps, area +1.0%"
   "Global route overflow after 5 iterations", "608 tracks", "490 tracks"
   "Setup at global route, before / after its repair", "-136.0 / +16.6 ps", "-75.9 / -9.9 ps (24 endpoints, TNS -52.3 ps, ENA of dbk_out's luma row gate copies)"
   "Hold at global route after its repair", "-0.7 ps", "+9.7 ps; 22 slew and 0 capacitance violations"
   "Router violations after iterations 0 and 1", "79,758; 13,068", "77,396; 12,897"
   "Routed setup at SS before / after the ECO (flow's extraction)", "-66.4 / -12.3 ps", "-61.5 (TNS -1.44 ns) / -16.0 ps (TNS -76.9 ps)"
   "Routed hold after the ECO (flow's two-corner session)", "+1.7 ps", "+1.1 ps"
   "SLVT share after the ECO", "8.20%", "6.91% of 196,602 cells"
   "Nets with detailed wires, patch shapes, kept by the ECO", "194,656; 387,625", "187,487; 376,904"

The tree stage's worst hold endpoint is the first flop of scan chain 11
(``u_filter_control...flat_beta_c[10]``), whose scan input comes from the
``scan_in[11]`` port. Its clock arrives 50 ps after the mean at FF (400.7
against 350.8 ps), the latest of all 37,079 flops, and the port's minimum
input delay counts from the mean arrival, so its hold needs about 65 ps of
delay; the repair left it at -16.9 ps after three buffers.

Shift mode with the clocks through the gates
---------------------------------------------

The shift constraints now leave ``test_mode`` and ``scan_en`` free. On the
tree database with placement estimates and the FF Liberty, a timing session
of that mode (a scratch script, not kept) timed all 37,276 SI pins. Four
missed hold, all of them ones that the flow's own constraints also show,
since the flow leaves both test controls free too:

::

  u_filter_control.g_chroma_line[0].u_line.flat_beta_c[10]$_DFF_P_/SI  -14.61 (VIOLATED)
  u_classify.u_luma_store.g_entry[6].entry_rst$_DFF_P_/SI                -7.07 (VIOLATED)
  u_filter_window.g_chroma[0].g_row[2].g_sample[0].sample_q[5]$_DFF_P_/SI -6.29 (VIOLATED)
  u_dbk_out.g_chroma_row[0].cb_samples[70]$_DFF_P_/SI                    -3.77 (VIOLATED)

The global-route stage repairs hold again against its routes, and its
worst hold after that repair was +9.7 ps in the flow's two-corner session. The CI
constraint check now also runs ``check_setup`` in shift mode: 0 open
endpoints on this run's placement, and 72,309 unconstrained endpoints with
``set_case_analysis 1`` on ``test_mode`` added to a copy of the shift
constraints, which is the fault that the old shift constraints had.

The router's 12,897 violations after its second iteration are end-of-line
keep-out 4,884, metal spacing 3,153, recheck 1,884, shorts 1,275, end-of-line
spacing 1,217 and cut spacing tables 458 (``5_route_drc.rpt``), much as in run
29. The ECO's last setup pass found no cell left to swap on the 16 ps miss.

``grt_32.png`` shows the cells at global route by unit, coloured as in
``placed_05.png``, and ``routed_32.png`` the GDS.

The sign-off command's timing checks
------------------------------------

``signoff run signoff/hacksaw_dbf.toml --only timing -j 4`` on the final
database (33 minutes) read every mode and corner with its own extraction.
Its verdict is PARTIAL: corners, parasitics, sdc, constrained and exceptions
pass, and slack, clocks and electrical are OPEN, each failing item under its
pending row:

::

  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.015962 ns (at least 0), u_region_control.area_copy$_SDFF_PP0_/QN
             to u_dbk_out_g_luma_row_18_u_row_gate_u_icg_tile_0_2/ENA; 9 of 78135 endpoints miss, by 0.07689 ns in all
  OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 82.105 ps (at most 60), u_dbk_out.g_luma_row[17].row_samples[90]$_DFF_P_/CLK; 13 of 37276 pins over
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 82 pins over; worst u_dbk_out.g_chroma_row[8].cr_samples[77]$_DFF_P_/D 0.546 ns (at most 0.32)

.. csv-table::
   :header: "Mode", "Setup SS", "Setup TT", "Setup FF", "Hold SS", "Hold TT", "Hold FF"

   "func", "-16.0 ps", "+140.5 ps", "+224.7 ps", "+8.0 ps", "+2.8 ps", "+1.1 ps"
   "shift", "+602.0 ps", "+2,030.4 ps", "+2,703.1 ps", "+8.0 ps", "+2.8 ps", "+1.1 ps"

In shift mode at FF, with the clocks through the gates, the worst hold
endpoint is a scan hop, ``u_param_out.g_entry[0].word_q[47]/SI`` at +1.1 ps;
the four SI misses seen at the tree stage were mended by the global-route
stage's hold repair. The port skew figure is 100.7 ps and the clock skew
figure 143.1 ps.

Crossings with the shift mode free
----------------------------------

The crossings check searches each mode with its own case analysis. With
``test_mode`` free in shift mode the reset synchronizers' bypass and
``test_mode``'s own loads are live there, and a run of the structure,
equivalence and crossings checks on run 32 failed on them:

::

  FAIL  crossings    9 of 10 items passed
        fail unlisted/shift: 1100 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
             u_config_shadow.u_reg_rst_sync.meta_q (clk), ... rst_n (asynchronous) to ... (clk) and 1 more

They are 830 from ``rst_n`` and 132 from ``reg_rst_n`` through the bypass,
and 137 from ``test_mode`` (timed on ``clk``) into the register bank. Two
entries for shift mode alone now take them: the bypass as ``other`` (the
tester drives the resets straight and holds them inactive while the chains
shift) and ``test_mode`` as ``static``. Func mode keeps its reset and
synchronizer entries. A run of the crossings check alone then passed (12 of
12). Structure (7 of 7), equivalence (6 of 6) and the gate-level bench on
the synthesized and final netlists (20 of 20) passed, and static IR drop
read 1.72% (12.1 mV) on the worst rail.

Own checks
----------

.. csv-table::
   :header: "Check", "Limit", "Run 31", "Run 32"

   "skew", "80 ps", "144.3 ps SS, 104.1 FF", "172.3 ps SS, 106.7 FF (FAIL)"
   "idle power", "15%", "36.45%", "36.51% (FAIL; 32.54 mW workload, 11.88 mW idle)"
   "SLVT share, gated flops", "25%, 90%", "8.67%, 98.00%", "7.33%, 98.00%"
   "utilization", "53% +- 3", "53.51%", "52.87%"
   "clock slew at tree pins", "320 ps", "196.5 ps", "197.5 ps"
   "scan shift, four-state", "all chains, no X", "pass", "pass (16 chains, 37,276 flops; 0 unknown)"

The earliest sinks at SS are now a statistics SRAM's write clock (547.4 ps,
``u_stat_l1_b1_hi``) and the latest a classify luma store entry (719.7 ps).
The checks were started side by side, and three of them built the shared
cell models at once and wrote them twice into one file; they were run again
after one build. ``make own-checks`` runs them one after another.

Hand-off views
--------------

``make handoff`` wrote every view of run 32 in about 12 minutes at three
jobs: both netlists, the DEF, the LEF abstract (385.776 x 241.92 um, 341
pins), SPEF at SS, TT and FF, a Liberty model per corner (154 setup and hold
arcs and 153 clock-to-output arcs each, read back by sta and yosys with the
LEF's pins) and the func and shift SDCs (1,036 and 1,034 lines, read back
without the helper script and unchanged when written again). Its first try
stopped in the SPEF step's annotation check, on an unread input port in the
list of unannotated drivers (STA-0100), which 50ac74f mends.

Not run
-------

The whole sign-off command has not been run on run 32, so its routing,
drc, lvs, antenna, rtl and record checks have no figures of it.
