Early IR run on the placed top
==============================

Before the outline was frozen, the placed top was analysed for static IR drop
with each tile drawing its estimated current at its M6 pins and the plan's
bumps as the only sources (points every 2 um on the M9 straps under a 16 um
pad). Supplies at the typical 0.7 V. The top's share is 2.0% on every rail.

Bump map
--------

The tile at L = 14 is wider than the plan's first estimate, so the die is
516.996 x 170.100 um with a 14.568 um spine and bump rows at y = 10, 60, 110
and 160 um. The wider pitch leaves a free bump column in each end margin as
well as the one in the channel between columns 1 and 2, and all three go to
VDD (12 VDD, 16 VDD_DEM and 16 VSS bumps).

VDD across the tile rows
------------------------

VDD fed the top's cells only from those three columns and one M8 strap on each
long die edge. A power report of the placed top at TT with 0.5 input activity
gave 6.6 mW against the plan's 2 mW, and at that power VDD would have read
about 2.4%. We added a VDD strap across the middle of each tile row's M8, taken
from the VDD_DEM and VSS sets.

======================  ============  ============
rail                    before        after
======================  ============  ============
VDD                     0.74%         0.55%
VDD_DEM                 0.55%         0.63%
VSS                     0.46%         0.50%
======================  ============  ============

(10 mW per tile, 2 mW top.) With the tile's measured 13.8 mW and 2 mW for the
top the run gave VDD 0.57%, VDD_DEM 0.87% (at u_tile0's spine-side west
corner) and VSS 0.69%, all inside the share, so the spine stands and no bump
row was added. At the plan's upper tile figure and the 6.6 mW top estimate the
worst rail was 1.82% (VDD).

Caveats: these are estimates. The top's power is the plan's figure until the
routed top's workload gives its own, and the analysis spreads each tile's
current over its M6 pin nodes. The sign-off ir check at both levels is the
measurement.
