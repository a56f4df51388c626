First tile placements
=====================

The tile at L = 14 was placed on the L-shaped outline sized for 52% of the L
(116.748 x 77.760 um, notch x >= 58.374 um, y < 38.88 um), at SS with ideal
clocks, 5% OCV and 35 ps setup uncertainty. The aim was a WNS no worse than
-59 ps after placement.

Bank anchors
------------

The first placements pinned the whole coefficient bank to the north strip
beside the load port. The worst paths were then stage Q paths from the active
taps into the adder trees, which had to cross the tile from the north edge:

::

    stage Q  -13.4 ps  u_bank.taps[30]  ->  g_element[11].u_filter.sum_h12[15]

Only the shadow words and the seed belong beside the load port. The active taps
feed the filters, so we left them to the placer beside the filter columns.
Three placements of the same netlist:

==============================================  ==========
bank placement                                  WNS at SS
==============================================  ==========
whole bank anchored north                       -25.9 ps
active taps anchored over the filter columns    -22.9 ps
active taps free, shadow words anchored north   +11.2 ps
==============================================  ==========

Loop stages
-----------

With the active taps free and the rows of the notch edge tidied, the worst
path of each loop stage after placement (the design review's R1) was:

=====  ========  =============================================================
stage  slack     path
=====  ========  =============================================================
V      +24.3 ps  u_select.decision[12] -> u_select.decision[12]
Q      +44.6 ps  g_element[13].u_filter.history[5] -> g_element[13].u_filter.sum_h12[15]
C      +92.7 ps  u_select.decision[12] -> u_compare.g_row[2].g_pair[12].pair_less[0]
=====  ========  =============================================================

Placed cell area was 3,793 um\ :sup:`2`, 55.7% of the L, with TNS 0 and hold
-1.8 ps before the clock tree. The equivalence proof of the placed netlist
against the RTL passed, and so did the floorplan check. Placed slack moved by
about 30 ps between runs on small input changes, mostly on stage Q paths.
