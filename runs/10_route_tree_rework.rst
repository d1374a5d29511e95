Runs 12 and 19: routing in one call, and a tree with fewer buffers
==================================================================

Resuming a routed chunk
-----------------------

The second chunk of run 12 (iterations 0 to 4 from the database of the first
chunk, 11 threads) did not gain anything. After 20 minutes of pin access it
started the router's first iteration again, and reached 10% after 12 minutes,
where the first run had taken 6. Then it stopped on pins that had lost their
access points under the wires of the first chunk::

  [ERROR DRT-1231] Pin u_dbk_out.luma_half\[148\]$_DFF_P_/SI does not have access point
  [ERROR DRT-1231] Pin u_dbk_out.g_left_ring\[2\].luma_samples\[20\]$_DFF_P_/D does not have access point

A resumed call repeats the full first iterations of the router's schedule on
a design of this size, so chunks would not shorten the route even where they
ran, and they can stop on pin access. The flow therefore routes in one call of
the flow's own detailed-route stage again (commit after 765d199, ``ROUTE_THREADS``
= 10), with its antenna repair, and ``flow/route_chunk.tcl`` is gone. Run 12 was
routed again from its global route in one call to measure how the router
converges past its first iteration (see below).

Where the first iteration's violations are
------------------------------------------

Run 12's report after the first iteration lists at most 10,000 violations of
each type. Matching the M1 and M2 ones against the cells that they touch
(``build/drcprobe``, instance boxes from the global-route database) shows that
they follow the cell type, not the unit or the buffers that the tree added:

.. csv-table::
   :header: "Cells", "Count", "M1/M2 violations per cell"

   "AO221x1", "797", "1.0"
   "OA222x2", "2,174", "0.84"
   "AO32x1", "363", "0.45"
   "OA22x2", "8,118", "0.41"
   "OA211x2", "6,860", "0.31"
   "OR4x1, OR3x1, AND4x1", "4,945", "0.19 to 0.29"
   "OAI22x1", "5,977", "0.21"
   "SDFHx1 (scan flops)", "36,554", "0.15"
   "AO21x1", "6,366", "0.15"
   "two-input gates, buffers", "about 100,000", "0.03 to 0.06"
   "hold and balancing buffers", "39,707", "0.03"

These cells have four to seven pins on M1, and where two of them abut, their
pins take more M2 tracks than the row offers. ``flow/padding.tcl`` gives each of
these masters one free site on either side in every legalization (detailed
placement, the tree stage and global routing), about 2,000 um2 of spacing or
2.5% of the core. It has not been through detailed routing yet.
