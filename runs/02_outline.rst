Runs 02 and 03: outline from the first synthesis
========================================

The first placement used the plan's core of about 292 x 182 um. Global
placement's overflow stayed near 0.97 for over 2,500 iterations and then crawled
in routability mode, because the cells alone needed 62% of the free core at a
density target of 0.55::

     2610 |   0.9761 |  3.365855e+05 |   +0.01% |  1.06e-12 |

The core was recomputed from the synthesized area: (21,247 + 19,663) / 0.53 =
77,200 um2 at 1.6:1, rounded up to the row and site grid: core 361.58 x
225.99 um, die 363.744 x 228.15 um. Utilization is 53.0% at the floorplan and
54.7% placed. Global placement on that core converged (overflow 0.16 at its end)
in about 5 minutes with the CI settings, and in 40 minutes timing- and
routability-driven (run 03: WNS -453 ps, weighted congestion 1.18 with 5.9% of
tiles over, against its target; a trial global route of that placement was
stopped after 50 minutes still removing overflow).
