Run 01: first synthesis at full size
====================================

The whole RTL was synthesized with the flow's settings for 909 ps (slow corner
libraries, empty adder map, ABC speed script, LVT first, SLVT allowed).

==================== ========= ====================
Figure               Plan      Run 01 (CANDIDATES 4)
==================== ========= ====================
cells                50,000    155,823
logic cells          n/a       123,096
flops                n/a       32,276
cell area            8,500 um2 21,247 um2
==================== ========= ====================

Flops by unit: dbk_out 10,830, filter_window 6,420, rd_search 5,507, classify
4,219, region_control 2,240, filter_control 1,720, the rest under 600. The
window (6,420 flops) is the plan's; the output window and rings of dbk_out
(8,670 flops), the org FIFOs of classify and the two offset files of the search
are not in the plan's estimate. The combinational part is mostly the window's
write selects and the row selects that feed the filter lines and the classifier
streams.

Decision: ``CANDIDATES`` goes to 2, the value whose count comes nearest the
plan (review R11). Synthesis at 2 gave 145,303 cells (112,304 logic, 34,813
flops after the timing fixes of run 05), 20,837 um2. The specification's planned
size is corrected to these figures; no function was cut. The outline was
recomputed from the run 01 area at 53% and 1.6:1 (record of runs 02 and 03).
