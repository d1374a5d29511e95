Run 21: run 20 through the router's first iteration, and sign-off on the tree
==============================================================================

Run 21 takes run 20's tree database (the flow of 5bb148a, RTL df7056f) through
global and detailed routing, with the routing settings of commits 236b5ec to
the one that adds this record (each below with its reason). Sign-off groups
that do not need wires were run first on the tree database, so that the
settings they need were in place before the layout was.

Sign-off groups on the tree database
------------------------------------

``signoff run`` with ``files.odb`` pointed at run 20's ``4_cts.odb`` (a copy of
the configuration under ``build/``, not committed), before routing:

.. csv-table::
   :header: "Check", "Result", "Time"

   "equiv (tree netlist against the synthesized one)", "pass, 6 of 6", "184 s"
   "gatesim (synthesized and tree netlists, 3 random and an all-ones start)", "pass, 20 of 20", "1,648 s"
   "structure", "fail, then pass with three [[allow]] entries", "72 s"
   "crossings", "fail (95 unlisted), then pass, 8 of 8, with six [[crossing]] entries", "186 s"
   "rtl (tree netlist against the RTL)", "fail, 4 of 6 items", "2,033 s"
   "size, placement, macros, grid", "pass", "60 to 161 s"
   "antenna", "not applicable: the kit has no antenna rules", ""

The structure check found reg_rdata[31:27] constant and reg_wdata[31:25] and
side_data[31:16] unread. These are the register map's unused bits
(interface, section Registers) and the side-information word's unused field
(specification, section 3.2), and are now listed with those reasons. The
crossings are the two reset synchronizers, the four handshake bits and the
two reset levels that cross through bit synchronizers, and the register
file and status word that cross as held data (specification, section 10.3);
each scheme is now listed and the check passes.

The rtl check reports 868 registers whose next state differs from the RTL's
and 4,535 that it could not pair, most of them in dbk_out's stream buffers,
region_control's top row, rd_search's costs and classify's neighbourhoods, and
the write enables of the eight pre-filter SRAMs. The differing ones are mostly
the window rows, which region_control's top row loads. The same netlist passes
equiv against the synthesized netlist and the gate-level bench (every dbk and
par word equal to the model in all 20 runs). The check's own list names some
registers, such as ``u_classify.row_count[4:0]``, both "only in the final
netlist" and "only in the RTL", so the pairing is the first suspect, but this
was not traced to a cause. The check's advice is to keep flip-flop names
through synthesis (splitnets, rename before dfflibmap), which the flow does not
do yet. It stays open in ``signoff/pending``.

Global routing
--------------

Run 20's global route (30 extra iterations against overflow, the stock
setting) took 1 h 54 min and 6.1 GB, nearly all of it in the extra iterations:
6,720 overflowing gcells in the report after 5 iterations, 5,038 after 10,
181 after 15, 30 after 20, 35 after 25 and 18 at the end, each over by one
track, most of them along the pre-filter SRAMs' read buses at x = 80 to 140 um,
y = 20 to 40 um (M5 vertical). It then stopped on::

  [ERROR GRT-0116] Global routing finished with congestion.

and the database it wrote held no routes, so the detailed router refused it
("Global routing failed"). Three more attempts followed, each with the fix
that the last one's log called for:

.. csv-table::
   :header: "Attempt", "Settings", "Outcome"

   "21a", "15 extra iterations, overflow allowed", "after the 15 iterations the router dropped one clock net's non-default rule and started all 15 again (GRT-0273); stopped in the second round"
   "21b", "clock nets' non-default rules taken off (2,492 nets), 10 iterations", "143 tracks of overflow left (M6 106), 23 min of routing; then the stage stopped at its incremental call after power recovery, which runs without -allow_congestion (GRT-0116)"
   "21c", "every global_route call of the stage allows overflow, 5 iterations", "see below"

In 21a the log read::

  [INFO GRT-0102] Start extra iteration 14/15
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_classify_u_luma_store_g_entry_56_u_gate_u_icg_tile_1_0_clock
  [INFO GRT-0102] Start extra iteration 1/15

The router repeats this once for each congested clock net that carries a
rule, 35 minutes a round here. Without the rules (21b) the first call left
143 tracks of overflow after 10 iterations, about what run 20 had after 30
with them (126 tracks); run 20's report after 10 iterations listed 5,038
overflowing gcells. In 21b the stage then failed in the flow's own
``global_route -end_incremental``, which sets the allow flag afresh on every
call; ``flow/pre_grt.tcl`` now wraps ``global_route`` for the stage so that
each call allows overflow.

Attempt 21d, with the antenna repair of the global-route stage skipped as well
(the kit has no antenna rules, and after the repair the router had no routes
to estimate parasitics from, EST-0005, which stopped 21c), passed: 13.5
minutes in all, 8 min 45 s of routing, 6.1 GB, 3,033,306 um of wire and
1,457 tracks of overflow after 5 iterations (M6 1,049, M4 359), all handed to
the detailed router.

Detailed routing
----------------

The router (14 threads, ``DETAILED_ROUTE_END_ITERATION`` = 1) finished its
pin access and track assignment in about 8 minutes and its first iteration
(iteration 0) 61 minutes into detailed routing, at 47.8 GB peak, with 16 GB
of it in the swap file. Run 12 had needed over two hours at 10 to 11 threads
for the same iteration. Its progress lines::

  Completing 10% with 0 violations.       elapsed time = 00:04:12, memory = 23788.03 (MB).
  Completing 50% with 57378 violations.   elapsed time = 00:23:00, memory = 43780.42 (MB).
  Completing 90% with 76787 violations.   elapsed time = 00:50:21, memory = 46155.37 (MB).
  Completing 100% with 90889 violations.  elapsed time = 01:00:23, memory = 45528.77 (MB).
  [INFO DRT-0199]   Number of violations = 110937.

against 125,828 at the same point of run 12, with padding and a fifth of the
hold buffers this time. By type and layer::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      1      0      1      0      0      0      1      0      0      0      0
  Cut Spacing          0      0      2      0      0      0      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0   1887      0   1017      0    352      0    107      0
  EOL                  0   5174      0   2017      0   1617      0    127      0     85      0      3
  Metal Spacing      695   2750      0   6016      0   2987      0    239      0    613      0      5
  Recheck             56   9078      0   7265      0   2559      0    807      0    264      0     19
  Short                0  11267    581   4078    139   5340    145    792    102   1587     54     58
  eolKeepOut           0  24999      0   6738      0   8194      0    789      0    313      0     17

M2 carries 53,269 of them (end-of-line keep-outs and shorts above all), then
M3 and M4; M5, M6 and M7 have 5,719 together. Wire: 2,644,333 um, 2,733,547
vias.

The flag names the last iteration counted from 0, so the router went on into
iteration 1 instead of stopping (the setting had been read as "one
iteration"). That iteration was still running when this record was written
(see the run table), and with it the fill, final stage, GDS, sign-off groups
on the layout and the project's own checks on a routed database were left for
the next sitting: all of them must follow the router, and the sitting's time
was up. The databases of run 21 up to global routing are kept in the build
folder, so the next sitting can route from ``5_1_grt.odb`` at once (about 2 h
for two iterations, then about 30 minutes to GDS).

A tree with fewer gate copies (rejected)
----------------------------------------

Run 20's idle power split (``10_route_tree_rework.rst``) put 2.1 mW on gate
copies that clock 16 flops or fewer. A trial of ``flow/pre_cts.tcl`` merged each
such tile into the nearest larger tile of the same gate (480 tiles merged, 263
copies left instead of about 950) and rebuilt the tree on run 20's placement.
Placement parasitics, each corner alone:

.. csv-table::
   :header: "", "Run 20", "Trial"

   "Setup at SS after repair", "-26.3 ps", "-32.6 ps"
   "Hold buffers", "5,842", "10,018"
   "Skew SS / FF (own check)", "83.1 / 69.3 ps", "169.6 / 108.6 ps"
   "Utilization after the tree", "59.41%", "59.16%"
   "SLVT / gated flops", "4.63% / 97.98%", "4.96% / 97.98%"

The latest sink is a flop of the luma store (779.5 ps at SS, against 609.9 ps
for the earliest SRAM pin): its many small entry gates each had flops in
several tiles, and merged tiles put those flops on long leaf wires. The trial
was taken back out (commit cb55906); its idle power was not measured. Lower
idle power has to come from the free-running buffers and the ungated link
registers instead.
