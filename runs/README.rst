Runs
====

Every run that decided something, newest last. Timing is setup at SS
(0.63 V, 100 C) with 30 ps uncertainty and 5% derates, ideal clocks, parasitics
estimated from placement, before timing repair. Cells count standard cells
without taps and fill; logic cells leave out buffers and inverters.

.. csv-table::
   :header: "Run", "Stage reached", "Commit", "WNS ps", "TNS ns", "Hold ps", "Overflow", "DRC", "Cells", "Area um2 (cells + SRAMs)"

   "01", "synthesis, CANDIDATES 4", "6c2211f", "n/a", "n/a", "n/a", "n/a", "not run", "155,823 (123,096 logic)", "21,247 + 19,663"
   "02", "global placement on the plan's 292 x 182 um core, stopped", "6c2211f", "n/a", "n/a", "n/a", "near 0.97 after 2,600 iterations", "not run", "155,823", "21,247 + 19,663"
   "03", "placement on the recomputed core, timing- and routability-driven", "a7741c9", "-453", "-201.3", "+20.9 (FF)", "weighted congestion 1.18", "not run", "about 157,000", "not recorded"
   "04", "placement, CI settings (not timing-driven)", "a7741c9", "-1,034", "-549.7", "not measured", "0.16 at the end", "not run", "about 157,000", "not recorded"
   "05", "placement, CI settings, after RTL timing fixes", "a7760fe", "-162", "-5.4", "not measured", "0.16 at the end", "not run", "153,981 (112,282 logic)", "25,046 + 19,663"
   "06", "clock tree trials on run 05's placement, before repair", "a7760fe", "n/a", "n/a", "not measured", "n/a", "not run", "153,981 + 6,453 balancing buffers", "not recorded"
   "07", "make final, stopped in setup repair after the tree", "61938a0", "-311 placed; -235 after the tree, repair stopped", "-116.6 placed; -57.1", "not reached", "not reached", "not run", "145,261 synthesized; 170,114 instances placed", "46,300 (cells + SRAMs), 57% of the core"
   "08", "make final from the CI placement, global routing not converging", "5be90bc", "-524 placed; -165 after the tree", "-40.4 placed; -31.5", "-134.7 before hold repair; -100.9 after 25,043 hold buffers", "39,174 tracks in 10,701 gcells after 5 extra iterations", "not run", "36,119 flops; 6,549 balancing and 25,043 hold buffers", "55.7% of the core placed"
   "09", "make cts, statistics columns at the east edge, not timing-driven", "4e5f3b7 RTL, 2eaef06 columns", "-430 placed; -209 after the tree", "-85.0 placed; -17.8", "-127.8 after 28,666 hold buffers", "231,210 tracks (placement, 3 iterations)", "not run", "148,417 synthesized; 11,075 balancing buffers", "56.6% of the core placed"
   "10", "placement, deblocked rows clear of the pre-filter row", "2eaef06", "-423 (not timing-driven); -371 (timing-driven)", "-234.8; -7.6", "not measured", "97,848 tracks; 24,464 with 10% reserve on M4, M6; 6,078 timing-driven", "not run", "148,417 synthesized", "56.3% of the core placed"
   "11", "make cts and global routing, timing-driven placement", "ebadd30 flow, 8d444d4 RTL", "-264 placed; -122 after the tree and repair", "-9.0 placed; -8.0", "-105.8 after 30,882 hold buffers", "8,949 tracks (placement, 3 iterations); the tree database did not finish", "not run", "149,416 synthesized; 36,444 flops; 11,711 balancing buffers", "54.7% of the core placed"
   "12", "make cts and global routing (converged); detailed routing: first iteration done with a swap file, 125,828 violations; a resumed second chunk stopped on DRT-1231, a one-call route stopped at 90% of its first iteration", "5a74a7d (RTL of c17449f)", "-117 placed; -106.5 after the tree and repair", "-14.4 placed; -17.1", "-64.6 after 28,852 hold buffers (flow); -140.5 at FF alone", "144 tracks (placement, 3 iterations); 0 on the tree database", "not run", "144,560 synthesized; 36,554 flops; 10,860 balancing buffers", "54.3% of the core placed"
   "13", "placement", "5a74a7d flow, b5baaf1 RTL", "-249.5", "-16.9", "not measured", "not measured", "not run", "not recorded", "not recorded"
   "14", "placement", "5a74a7d flow, 65a613d RTL", "-341.1", "-28.5", "not measured", "not measured", "not run", "not recorded", "not recorded"
   "15", "make cts", "5a74a7d flow, 3fed8b4 RTL", "-162.9 placed; -115.6 after the tree and repair", "-5.6 placed; -5.2", "-73.5 after 29,014 hold buffers (flow)", "not measured", "not run", "144,233 synthesized; 12,567 balancing buffers", "not recorded"
   "16", "placement, then setup repair as a probe", "5a74a7d flow, 480b15e RTL", "-235.0 placed; -38.5 after the probe's repair (SS alone)", "-3.97; -0.14", "not measured", "not measured", "not run", "145,471 synthesized", "55% of the core after the probe"
   "17", "make cts, with setup repair after placement", "3c69ed3 (RTL of 480b15e)", "-235.0 before the placement repair; -60.4 after", "-3.97; -0.35", "-87.8 after 29,402 hold buffers (flow); -189.0 at FF alone", "not measured", "not run", "145,471 synthesized; 9,157 balancing buffers", "59.93% of the core after the tree"
   "18", "placement, with setup repair after placement", "3c69ed3 flow, df7056f RTL", "-92.5 before the placement repair; -3.6 after", "-1.07; -0.01", "not measured", "not measured", "not run", "146,210 synthesized; 36,971 flops", "not recorded"
   "19", "four trees (B to E) on run 18's placement; E is the tree of 85f4d2b without padding", "85f4d2b flow, df7056f RTL", "-31.9 after the tree and repair (E)", "-0.31", "none at SS or FF after 8,163 hold buffers; 1,353 FF misses before repair", "not measured", "not run", "20,100 balancing buffers, 1,302 clock gates", "59.61% of the core after the tree"
   "20", "placement and tree of 5bb148a from run 18's floorplan; global routing still in extra iterations at the end of the sitting; idle power 33.54%", "5bb148a flow, df7056f RTL", "-18.2 after the placement repair; -26.3 after the tree and repair (SS alone)", "-0.64", "none at SS or FF after 5,842 hold buffers", "not measured", "not run", "18,796 balancing buffers", "59.41% of the core after the tree"
   "21", "run 20 routed: global routing (5 iterations, overflow allowed, no clock non-default rules) and the router's first iteration; its second was still running at the end of the sitting; sign-off groups on the tree database", "5bb148a flow to the tree, routing settings of this commit, df7056f RTL", "as run 20", "as run 20", "as run 20", "1,457 tracks after 5 iterations (allowed)", "110,937 after the router's first iteration", "195,719 instances with taps", "as run 20"
   "22", "run 21 routed: the router's first iteration, fill, final stage and GDS; the whole sign-off command and the own checks on the result", "7d96dc0 routing and final stage on the databases of runs 20 and 21, df7056f RTL", "-388.1 (SS, routed, TNS -69.7 ns); -59.7 at FF", "-69.7", "-13.7 SS; -25.7 FF (51 endpoints)", "1,457 tracks (run 21)", "110,937 router violations; lvs 4,944 shorts", "195,719 instances with taps, fill not counted", "59.41% of the core"
   "23", "make signoff from a clean checkout: synthesis to GDS (3 h 28 min), the whole sign-off command in one run and the own checks; repeats run 22 exactly", "a2be886 (RTL df7056f)", "-388.1 (SS, routed, TNS -69.7 ns); -59.7 at FF", "-69.7", "-13.7 SS; -25.7 FF (51 endpoints)", "1,457 tracks", "110,937 router violations; lvs 4,944 shorts", "as run 22", "59.41% of the core"
   "24", "placement of run 22's netlist with test_mode free in the flow SDC", "4e6c757 SDC, df7056f RTL", "-18.8 after the placement repair (SS alone)", "-0.02", "+125 from test_mode", "not measured", "not run", "23 buffers on test_mode; 28 slew violators at SS (428 in run 20)", "not recorded"
   "25", "run 22's final database with its grid rebuilt, sign-off ir check only", "7510aef grid (its earlier forms)", "n/a", "n/a", "n/a", "n/a", "not run", "as run 22", "4.68% VDD, 2.97% VSS with every cut row; 7510aef's own grid not run"
   "26", "synthesis with register names kept; rtl and equiv checks on it", "4f4a8d1 flow, df7056f RTL", "+151.6 (no wires)", "n/a", "n/a", "n/a", "not run", "148,089 synthesized; 37,949 flops", "21,902 + 19,663"
   "27", "make signoff from a clean checkout: synthesis to GDS (3 h 26 min), the whole sign-off command with --record and the own checks", "bc1f2c7 (RTL df7056f)", "-18.6 placed; -47.2 after the tree; -94.9 at global route; -167.7 routed (SS, 445 endpoints)", "-13.38 routed", "-11.7 FF, -4.3 TT (9 endpoints); SS met", "377 tracks after 5 iterations", "98,144 router violations; drc 4,949 judged markers; lvs 5,146 shorts", "148,636 synthesized; 20,650 balancing and 8,081 hold buffers", "59.45% of the core routed"
   "28", "synthesis to global route with the 53% outline, M7 straps, four AND-OR cells left out and M4's 25% reserve", "8a05bd1 (RTL df7056f)", "-41.2 placed; -13.6 after the tree; -132.1 at global route", "-4.44 at global route", "7,031 hold buffers; not measured", "617 tracks after 5 iterations", "not run", "151,227 synthesized; 20,568 balancing buffers", "48.8% of the core placed"
   "29", "main's layout to GDS: placement, tree, global routing with its new repair, the router's first two iterations, the flavor-swap ECO (clock leaves, setup, hold), fill and final; no sign-off run", "ca7e9e4 flow, 0259ae9 ECO (RTL df7056f)", "-41.2 placed; -13.6 after the tree; -136.0 at global route, +16.6 after its repair; -66.4 routed, -12.3 after the ECO (flow's extraction)", "-0.05 after the ECO", "-0.7 at global route; +0.1 after the ECO", "608 tracks after 5 iterations", "79,758 after iteration 0; 13,068 after iteration 1 (1,264 shorts)", "203,771 instances with taps before fill; 20,568 balancing buffers", "54% of the core routed"
   "30", "run 29's global route with a third router iteration, beside a sign-off run; stopped in the second iteration", "c0d1446", "n/a", "n/a", "n/a", "as run 29", "79,758 after iteration 0 (as run 29)", "as run 29", "as run 29"
   "31", "run 29's detailed route through the wire-keeping ECO, fill, final and GDS, then make signoff (the sign-off command with --record and the own checks)", "b8f9ab2 ECO on run 29's route (ca7e9e4 flow, RTL df7056f); sign-off at 8c63d14", "-12.3 routed (SS, 8 clock gate enables, TNS -44.1 ps); TT and FF met", "-0.04", "met at every corner (+1.7 FF in a one-corner session)", "as run 29", "13,068 router violations (run 29); drc 12 judged rules, 487 markers in the windows run; lvs 628 shorts", "203,771 instances with taps before fill", "53.51% of the core routed"
   "32", "main's RTL (0452a0e) from a clean build folder to the GDS (router's second iteration, flavor-swap ECO); the sign-off command's checks in parts and the own checks; a whole sign-off run on it was cut off before its verdict when the machine was replaced", "0452a0e (flow of ca7e9e4)", "+3.1 placed; -14.8 after the tree; -9.9 after the repair at global route; -16.0 routed (SS, 9 clock gate enables, TNS -76.9 ps)", "-0.08 routed", "+9.7 at global route; routed met in both modes at every corner (+1.1 FF)", "490 tracks after 5 iterations", "12,897 router violations; lvs 576 groups of shorted nets", "150,773 synthesized; 15,388 balancing buffers", "52.87% of the core routed"
   "33", "run 32's tree database through global route with clock nets kept to M4 to M7 (a trial for the clock slew at TT), stopped in the stage's repair", "an uncommitted change of flow/pre_grt.tcl over 79b32c2", "n/a", "n/a", "n/a", "490 tracks, the same demand on every layer as run 32", "not run", "as run 32", "as run 32"
   "34", "main's RTL and flow from a clean build folder on a new machine to the GDS, then make signoff (the whole sign-off command with --record, SIGNOFF OPEN, and the own checks)", "889aa7b (RTL 0452a0e, flow of ca7e9e4)", "+1.0 placed; -23.9 after the tree; -95.5 after the repair at global route; -122.7 routed (SS, 165 endpoints); TT +25.9", "-9.41 routed", "met at every corner in both modes (+1.6 FF)", "476 tracks after 5 iterations", "12,993 router violations; drc 14 judged rules; lvs 574 shorts; routing 11,295 markers, 1,110 shorts", "151,117 synthesized; 19,632 balancing buffers", "53.32% of the core routed"
   "35", "main at 60be92a (window-gate enable copies, repeatable synthesis, second slew repair at global route) from an empty flow folder to the GDS (3 h 40 min), then make signoff (the whole sign-off command with --record, SIGNOFF FAIL on the mutants row alone, and the own checks) and make handoff", "60be92a", "+1.6 placed; -104.0 after the tree; -52.7 after the repair at global route; -100.0 routed (SS, 52 endpoints, region_control walker start); TT +35.8", "-1.93 routed", "met at every corner in both modes (+0.2 FF)", "209 tracks after 5 iterations", "13,377 router violations; drc 13 judged rules, 461 markers; lvs 663 shorts; routing 11,537 markers, 1,231 shorts", "152,041 synthesized; 18,686 balancing buffers", "53.15% of the core routed"
   "36", "main at 8888b9f (region start a cycle ahead, first chroma copies) from an empty flow folder to the GDS (3 h 57 min), then make signoff (whole command with --record; its report and the own checks' log were lost with the machine) and make handoff", "8888b9f (RTL 0b87c8d)", "-46.5 placed; -90.2 after the tree; -202.3 after the repair at global route; -65.2 routed (SS, classify chroma stage)", "-1.08 routed", "+0.05 (sign-off record)", "514 tracks after 5 iterations", "13,860 router violations; drc 3 of 17 items pass; lvs 683 shorts", "151,306 synthesized; 15,201 balancing buffers", "not read"
   "37", "main's RTL (99f6552) from an empty flow folder on a new machine to the GDS (3 h 36 min), then make signoff (the whole command with --record, SIGNOFF FAIL on one hold endpoint outside the pending list, and the own checks) and make handoff", "f4794d3 (RTL 99f6552)", "+0.1 placed; +0.1 after the tree; -3.3 after the repair at global route; +1.9 routed (SS); TT +163.1", "0 routed", "-1.4 SS on one endpoint (scan_in[6]); TT +2.4, FF +1.3", "293 tracks after 5 iterations", "13,783 router violations; drc 13 judged rules, 607 markers; lvs 696 shorts; routing 12,041 markers, 1,337 shorts", "152,168 synthesized; 17,213 balancing buffers", "53.19% of the core routed"

Records: ``01_first_synthesis.rst``, ``02_outline.rst`` (runs 02 and 03),
``03_rtl_timing.rst`` (runs 04 and 05), ``04_clock_tree.rst`` (run 06),
``05_first_full_run.rst`` (run 07), ``06_gated_tree.rst`` (run 08),
``07_floorplan_congestion.rst`` (runs 09 to 11), ``08_south_rows.rst`` (runs 12 to 15),
``09_routing_chunks.rst`` (routing of run 12, runs 16 and 17),
``10_route_tree_rework.rst`` (routing of run 12 again, DRC hot spots, runs 19 and 20),
``11_first_route.rst`` (run 21: sign-off groups on the tree database, global and
detailed routing, a rejected tree with fewer gate copies),
``12_routed_signoff.rst`` (run 22: the first routed database and GDS, the whole
sign-off and the own checks on it), ``13_ports_grid_names.rst`` (runs 24 to 26:
test_mode buffering, SRAM supply stacks, register names), ``14_clean_signoff.rst``
(run 23: ``make signoff`` from a clean checkout), ``15_clean_signoff_27.rst`` (run 27:
``make signoff`` from a clean checkout of bc1f2c7, the first layout with the fixes of
runs 24 to 26), ``16_outline_grid.rst`` (run 28: the 53% outline and the grid through
M7 straps, to global route), ``17_route_repair_eco.rst`` (run 29: repair at global route,
two router iterations and the flavor-swap ECO on the routed database), ``18_signoff_29.rst``
(run 29 through the own checks and the sign-off tools' reports; run 30), ``19_eco_wires_31.rst``
(run 31: run 29's ECO had left 16,383 nets unwired and dropped the router's patch shapes;
the fixed ECO and the sign-off run on its result), ``20_crossing_mend_32.rst``
(run 32: main's RTL with the crossing mends to global route, and shift-mode
timing through the clock gates), ``21_signoff_34.rst`` (the cut-off sign-off
run on run 32 with its clock slew, skew and router-violation readings, run 33,
and run 34 with the whole sign-off run), ``22_run_35.rst`` (run 35: the window-gate enable
copies, repeatable synthesis, and its flow and sign-off figures), ``23_run_36.rst``
(run 36: the region start a cycle ahead and classify's first chroma copies),
``24_run_37.rst`` (run 37: classify's chroma copies on their own loop, routed setup met). Run 29's routed figures after its ECO
were read on that broken database. Run 07's timing after the tree is with
propagated clocks.

``routed_37.png`` is the GDS of run 37, ``routed_35.png`` that of run 35, ``routed_34.png`` that of run 34. ``grt_32.png`` is run 32 at global route, coloured by unit as ``placed_05.png``. ``routed_29.png`` is the GDS of run 29, ``routed_27.png`` that of run 27, ``cts_28.png`` run 28 after the tree, and
``routed_22.png`` is the GDS of runs 22 and 23 and ``congestion_22.png`` its congestion map
with the router's violations. ``placed_18.png`` is run 18 after placement and its repair. The pictures after the tree are ``cts_20.png`` (run 20), ``cts_12.png`` (run 12), ``cts_11.png`` (run 11) and ``cts_08.png`` (run 08), and that of run 05 is
``placed_05.png`` (cells coloured by unit: window blue, filter control cyan,
region control green, dbk_out red, classify orange, statistics brown, search
purple, parameter output pink, links olive, SRAMs grey).
