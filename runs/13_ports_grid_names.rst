Runs 24 to 26: test_mode buffering, SRAM supply stacks and register names
========================================================================

Three of run 22's misses had causes that could be tried without a full
layout: the unbuffered ``test_mode`` net, the static drop at the SRAMs and
the rtl check's unpaired registers. Each fix was tried at the earliest stage
that shows it. None of them has been through detailed routing yet, so their
routed figures are still to come.

Run 24: a buffer tree on test_mode
----------------------------------

In run 22 ``test_mode`` drove the SE pins of the clock gates straight from
the port (50.5 ns at SS). The flow SDC held it at 0 by case analysis, and
the flow's port buffering and ``repair_design`` leave such nets alone. It
drives 1,307 gate SE pins in the final netlist (330 before the tree stage
copies the gates), the two reset bypass muxes and 32 SRAM enable gates.

The fix (4e6c757) moves its case analysis into the flow-only branch of
``constraints/func.sdc``, beside scan_en's, so that the flow sees a free
input with a setup false path and buffers it. Sign-off still reads the
file with both held. Run 24 placed run 22's netlist with this SDC:

.. csv-table::
   :header: "", "Run 20 placement", "Run 24 placement"

   "Buffers on test_mode", "0", "23"
   "Worst slew at the 330 SE pins, SS", "9,292 ps", "290.3 ps"
   "Slew violators at SS", "428", "28"
   "Setup WNS / TNS at SS", "+0.9 ps", "-18.8 ps / -19.7 ps (2 endpoints)"
   "Hold from test_mode", "not timed", "+125 ps"

The worst setup path is classify's chroma slice valid into
``chroma_original[8]``, which does not pass test_mode. We have no second
placement without the change, so the 19 ps are not separated from placement
noise. The tree stage's gate copies and repair, run on this placement
without building the tree, give 98 buffers and 235 ps at 1,311 SE pins,
against 16.5 ns on run 20's placement. The slow test_mode edge had also
reached the reset nets through the bypass muxes (500 and 714 ps after the
gate copies); they now read 77 and 159 ps. ``signoff run --early`` on the
placed database passes lock, placement, sdc, constrained and exceptions.

Run 25: SRAM supply stacks
--------------------------

The M8 mesh did not come down anywhere over an SRAM. The macro grid joined
M4 to M5 and M5 to M6 only, so no SRAM outline held a V6 or V7 cut, and the
current reached the macros from the 10 um gaps between the pre-filter pairs
and, in the east columns, from M8 east of them. Via counts from the sign-off
dumps of run 22's database:

.. csv-table::
   :header: "VDD, one macro", "V4", "V5", "V6 / V7", "V8"

   "fakeram_256x128, run 22", "654", "96", "0 / 0", "7 to 14"
   "fakeregfile_128x64, run 22", "123 to 129", "18", "0 / 0", "0 to 3"
   "fakeram_256x128, 7510aef", "654", "84 stacks", "84 / 84", "42"
   "fakeregfile_128x64, 7510aef", "126", "18 stacks", "18 / 18", "6"

The fix (7510aef) stacks every macro M5 strap up to each M8 strap over it
(four cut rows over the pre-filter row to leave M6 tracks, every row over the
register files), and widens the M8/M9 mesh to 2 um straps on a 6 um pitch.
Run 25 rebuilt the grid on copies of run 22's final database and ran
``signoff run --only ir`` on them:

.. csv-table::
   :header: "Grid", "VDD", "VSS", "Measured by"

   "run 22", "7.87%", "6.17%", "sign-off ir check"
   "stacks, every cut row, old mesh", "4.68%", "2.97%", "sign-off ir check"
   "stacks, six cut rows, old mesh", "5.27%", "3.70%", "sign-off ir check"
   "7510aef (stacks and the denser mesh)", "not run", "not run", ""

The grid of 7510aef itself has not been through the ir check. An own
estimate with OpenROAD's ``analyze_power_grid`` (SRAM power only, the same
feed points), which came within 0.2 points of the check on the two grids
above, gives 1.8% and 0.7% for it. The check adds the specification's
macro powers to what Liberty gives each macro for the workload, so each
register file counts with about 5 mW rather than 2 mW. The new grid blocks
165 of 1,313 M6 crossing tracks over the pre-filter row, against 192 with
the old M6 straps there. Its drc has not been run. Run 22's drc already
lists V6 and V7 end-of-line and spacing markers at core stacks, and there
are now about four times as many stacks.

Run 26: register names through synthesis
----------------------------------------

The rtl check paired registers by name and failed on 5,403 of them. Names
were not the cause: Yosys had merged flops that load the same value (one
flop for all nine pre-filter write enables, ``result_cost`` into
``best_cost``, bits of ``rate_cost`` and ``left_signature``), and folded a
flop that only ever loads a 1 to a constant. Run 22's synthesized netlist
gives the same counts as its final one, so layout has no part in it.
``flow/synth_names.tcl`` (4f4a8d1) splits every flop to single bits, keeps
it and names it after its register, and starts it at 0 for the optimizer.

.. csv-table::
   :header: "", "Run 22 synthesis", "Run 26 synthesis"

   "rtl check on the synthesized netlist", "5,403 of 37,075 registers and 8 SRAM inputs fail (1,311 s)", "every item proved: 37,463 registers, 3,128 SRAM inputs (205 s)"
   "rtl check on the scan-swapped floorplan", "not run", "every item proved (317 s)"
   "equiv, floorplan against synthesis", "pass (final database)", "pass"
   "Synthesized cells / flops", "146,210 / 36,971", "148,089 / 37,949"
   "Standard-cell area", "21,629 um2", "21,902 um2"
   "Scan flops after the floorplan", "36,971", "37,275"

The two qualified crossings now name the registers themselves
(``u_reg_bank.held_q``, ``u_config_shadow.shadow_q``,
``u_config_shadow.status_data_q``), so run 22's database no longer matches
them. gatesim has not run on the new netlist.

CI's flow stage at 050f109 (both fixes above) placed the design in 1,330 s
with every constraint and floorplan item passing: 55.6% of the core before
the tree, 37,275 scan flops in 16 chains, link input registers within 5.6 um
of their pins.
