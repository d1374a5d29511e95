Runs 04 and 05: RTL timing fixes from the placed database
========================================================

Run 04 placed the design on the recomputed core with the CI flow's settings. Violating endpoints grouped by
unit (worst slack)::

  u_dbk_out -> u_dbk_out            n=1194 wns=-1034
  u_region_control -> itself        n=238  wns=-272
  u_filter_control -> itself        n=200  wns=-208
  u_dbk_out -> u_row_store          n=214  wns=-168
  u_link_in -> u_link_in            n=81   wns=-153
  u_dbk_out -> u_rd_search          n=4    wns=-243
  u_region_control -> window        n=340  wns=-107
  u_core_reset -> every unit        wns -27 to -154

The worst path ran from a region-descriptor register through a row-select
decode, a 49-fanout buffer tree and a 21-row select into the dbk link line,
about 24 levels. The other groups had the same cause: a decode or a far control
signal driving a wide select or enable in the same cycle, and one reset flop
fanning out to every flop and gate.

Fixes: registered one-hot row selects in two stages in dbk_out, SRAM inputs from
flops, ``dbk_ready`` and the signature ready into registers first; split
one-hot selects and a register stage in front of the row SRAMs in
region_control; a core-side skid stage in link_in; one registered step select per
filter line and a four-stage line filter; a reset flop per large unit.
``region_cycles`` went from 148 to 149.

==================== ======= ======
Figure               Run 04  Run 05
==================== ======= ======
WNS (ps)             -1,034  -162
TNS (ns)             -549.7  -5.4
violating endpoints  2,396   167
==================== ======= ======

Left in run 05 (worst slack): u_dbk_out internal, 84 endpoints (-162, the link's
row request decision into the luma row select); region_control into the window
load ports, 36 (-51); classify's chroma ready into dbk_out's patch registers, 26
(-45); region_control internal (-43); filter_line (-35); rd_search (-31); the
statistics loop (-1). The target of this stage, -45 ps before repair, is not met
yet. Hold, the clock tree and routing were not run on this database. Run 03, timing-driven on the same RTL, read -453 ps (TNS -201.3 ns, 1,314 endpoints, 751 of them in dbk_out), with the same worst path.
