Tile to GDS and its whole sign-off
==================================

The tile was taken from its placement through the clock tree, routing, a
scripted ECO stage and the GDS merge, and then through whole sign-off runs.

Global routing
--------------

With a layer adjustment of 0.3 the global route left 65 gcell edges over
capacity, most at x = 37.6 to 38.2 um in the comparison array
("capacity:19 usage:20"). At 0.2 four were left, at 0.15 one, and at 0.1 and
0.05 none. Detailed routing closed with no violation in every case, but the
route stage now uses 0.1 and stops if any global route, first or incremental,
lists an edge over capacity, or if setup on global-route wires misses by more
than 20 ps. At 0.1 the global route read +15.3 ps setup and +10.1 ps hold.

ECO without wires
-----------------

The first ECO report read +108.1 ps setup and -2.6 ps hold, beside the
timer's warning that the design was placed but its wires had no parasitics.
The router's timer sees an extraction only after the SPEF is written and read
back, so the ECO had repaired against no wires at all, and the Liberty views
written until then had no wire delay either. The ECO and view stages now write
each SPEF and read it back. The ECO then starts from +32.0 ps setup and
+9.3 ps hold, with six scan-input endpoints under the 10 ps margin, inserts
309 hold buffers and resizes 39 cells, and ends at +31.9 ps and +13.6 ps by
its own timing.

Whole runs
----------

=====================================  =====================  =====================
figure                                 ECO without wires      ECO on extracted wires
=====================================  =====================  =====================
setup, func, SS                        +46.8 ps               +37.6 ps
hold, FF                               +9.4 ps                +13.1 ps
setup, shift, SS                       +5,796 ps              +5,788 ps
clock slew at TT                       32.4 ps                32.3 ps
latency, skew, port skew               159, 20, 14 ps         159, 20, 14 ps
placed cells                           28,097                 28,401
cell area                              3,847 um2              3,870 um2
wire, vias                             229.5 mm, 357,626      229.6 mm, 358,822
router markers, DRC                    0, 0                   0, 0
power, IR drop                         13.81 mW, 0.269%       13.86 mW, 0.271%
verdict                                FAIL (record only)     FAIL (record only)
=====================================  =====================  =====================

Both runs failed only the record check, because runs/signoff.csv had no row
for the tile yet. A run with ``--record`` on the second layout wrote the row,
and the next whole run gave:

::

    SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The worst setup path runs from g_element[14].u_filter.history[6] to
g_element[14].u_filter.sum_h2[15] in stage Q. The rtl check proves most of the
netlist and rests 940 of its 7,023 compare points on 20,000 random cycles, as
it reports. DRC is read on 36 of the 96 windows of 10 um in each run. Two more
samples (seeds 2 and 3) on the final GDS were clean as well. How many windows
the three samples cover together was not counted, so the whole tile has not
been read by the deck. The hold repair inserted 309
buffers for six endpoints, more than the margin needed.
