Power recovery of the 850 MHz tile
==================================

Release 1.2 signs off the 850 MHz tile at 14.109 mW on the tile bench's
workload, so the eight tiles take 112.9 mW of the top's 115.46 mW. The plan
had put a tile near 10 mW. This record follows the recovered tile,
``dem_tile_lp``, from the breakdown of the released tile's power to the
layout that replaces it. The RTL, pins, outline and constraints are the
released ones, and the tile is built by ``make GRADE=lp`` into ``build/lp``.

Every power figure named "sign-off" comes from sign-off's power check: TT
corner, extracted parasitics of the final layout, activity from a run of the
workload test on the final netlist without cell delays. The estimates come
from the router's own replay of the same test's port trace
(``build/lp/dem_tile/workload_ports.vcd``) at TT, on the final database with
its extracted parasitics ("final") or on the clock-tree database with
placement parasitics ("CTS"). On the released tile the final estimate reads
14.37 mW against 14.109 mW at sign-off, and every later pair stayed within
1.7 to 1.9 % of each other, so estimates are compared with estimates only.

Where the power goes
--------------------

The released tile was measured before any change, by sign-off's power check
alone with its own output folder (``build/so/power_tile_rel``, on the build of
release 1.2). ``scripts/power_breakdown.py`` then splits the instance table of
that run by unit, by cell class and by routed layer; its whole output is
``runs/power/breakdown_released.rst``. Registers go to their unit by name, and
every other cell is shared among the units of the registers that its output
reaches.

=============  ========  ==========  =========  =========
Released tile  internal  switching   leakage    total
=============  ========  ==========  =========  =========
mW             6.253     7.831       0.026      14.109
=============  ========  ==========  =========  =========

=================  =====  =====  ==================  =====  =====
Unit               mW     share  Cell class          mW     share
=================  =====  =====  ==================  =====  =====
pair compare       8.04   57.0   repair buffers      4.25   30.1
element filters    3.90   27.7   logic x1            3.79   26.8
clock tree         0.89   6.3    flops               3.02   21.4
rank select        0.59   4.2    logic x2            1.76   12.5
tie-break          0.32   2.3    clock buffers       0.89   6.3
coefficient bank   0.11   0.8    logic x3 and over   0.31   2.2
rest               0.26   1.8    hold, port buffers  0.09   0.6
=================  =====  =====  ==================  =====  =====

Sign-off's own split is 0.90 mW clock, 3.02 mW sequential and 10.19 mW
combinational. Three shares stand out:

- The pair compare takes 57 % of the tile. Its 630 registers and 15,542 other
  cells are the comparators of stage C and the buffer trees that carry each
  element's two costs (16 bits each, switching on about half the cycles) to
  the 28 to 83 comparator inputs that read them. Of its 8.04 mW, 5.09 mW is
  switching in its logic and buffers.
- The 3,307 buffers that timing-driven placement kept take 30 % (4.25 mW, 3.75
  of it switching). They sit on nets of high fanout: the ten signal nets that
  switch the most wire all leave a buffer and have 19 to 32 loads.
- The flops take 21 % (3.02 mW), 2.68 mW of it internal power at the clock
  pin, which the 2,176 LVT registers pay every cycle.

The switched wire (routed length times toggles per cycle, summed over the
nets) is 77,035 um per cycle, spread evenly over M2 to M6. At about 0.19 fF/um
that is some 3 mW of the 7.8 mW switching power, and pin capacitance is the
rest. Leakage is 0.2 % and does not matter. The top's own cells take 2.59 mW
of the top's figure: 0.74 mW clock tree, 0.91 mW flops, 0.43 mW repair
buffers and 0.26 mW port buffers (``runs/power/breakdown_dem_top_mute.rst``).
The top is out of this job, since its layout stays that of ``dem_top_mute``.

Levers
------

Each lever below is aimed at one of these shares.

=====================================  =====================  ==============================
Lever                                  Share it attacks       Expected
=====================================  =====================  ==============================
synthesis priced on the workload       pair compare, filters  logic power down 10 to 15 %
compare array free, denser placement   repair buffers, wire   3 to 4 % of the tile
placement and repair priced likewise   all switched nets      2 to 3 % of the tile
RVT flops where slack allows           flops                  5 % of flop power, 1 % of tile
=====================================  =====================  ==============================

The clock tree (6 %) and leakage were left alone, for reasons given at the
end.

Attempts
--------

All attempts start from the released RTL and constraints. Setup slack is the
flow's figure at SS after the timing ECO, and area is the routed tile's share
of the L in the project's floorplan check (51 to 53 % allowed).

===  ============================================  =========  ==========  =====  ======  ====================================
#    Attempt                                       estimate   sign-off    setup  L       decided
===  ============================================  =========  ==========  =====  ======  ====================================
0    release 1.2                                   14.37      14.109      41.0   52.3 %  the reference
1    placement keeps none of its trial buffers     14.82      14.541      33.3   52.6 %  rejected, +3.1 %
2    placement and repair priced on the workload   13.95      n/a         24.9   52.0 %  kept
3    as 2, compare array free, density 0.80        13.80      13.568      27.0   51.9 %  kept, -3.8 %
4    as 3, synthesis priced on the workload (w=4)  12.83      12.600      27.7   54.1 %  power met, area over the band
5    as 4, released pins, RVT flops                12.66      12.43       31.7   54.0 %  area over the band
6    as 5, longest synthesis search (w=2),         12.11      11.883      40.0   51.5 %  released as dem_tile_lp
     density 0.75, BUFx12 tree
===  ============================================  =========  ==========  =====  ======  ====================================

The attempts with a sign-off power run, by share (mW), with their placed
cells (fill, decap and taps left out) and routed wire from their final DEF.
Row 5a is attempt 5 before the RVT flops (its power run
``build/so/power_lp1``); its layout was not kept.

===  ======  ========  =========  =====  ==========  =============  ======  =======
#    total   internal  switching  clock  sequential  combinational  cells   wire um
===  ======  ========  =========  =====  ==========  =============  ======  =======
0    14.109  6.253     7.831      0.897  3.021       10.190         26,148  215,796
1    14.541  6.516     8.002      0.942  3.045       10.554         25,559  222,459
3    13.568  6.110     7.437      0.914  3.012       9.642          25,711  185,150
4    12.600  5.617     6.966      0.929  3.047       8.624          26,506  185,409
5a   12.519  5.533     6.970      0.834  3.050       8.636          n/a     n/a
6    11.883  5.280     6.591      0.801  2.864       8.218          25,433  183,125
===  ======  ========  =========  =====  ==========  =============  ======  =======

Attempt 1 let timing-driven placement drop its trial buffers
(``-keep_resize_below_overflow 0``). The repair buffers fell from 3,307 to 889,
but repair after the clock tree rebuilt and cloned logic around the
unbuffered cost buses (266 more gates), and the tree grew from 82 to 128 leaf
buffers. The buffers were not waste: they carry loads that every later step
would have to carry too.

Attempt 2 gave the router the workload's port trace, so that placement and
repair price the power of that test, and let repair spend slack beyond its
target on power and area (``tools/hooks/lp``). Attempt 3 then freed the 630
compare registers from their anchor box over the west half, so that the
placer packs the array and its buffer trees closer, at a target density of
0.80 instead of 0.62. With the anchors kept, 0.80 overflowed one gcell edge of
the global routes; freed, the array routed. The repair buffers fell to 2,985
and the switched wire from 77,035 to 65,394 um per cycle (breakdown of its
power run, ``build/so/power_e6``), for 3.8 % at sign-off.

Attempt 4 priced power in synthesis too: synthesis replays the same port
trace and weighs 1 % of power against 4 % of area, with clock gating off so
that every register stays on the tree and in the scan chains. The comparators
were mapped anew (AO32 chains became AO221 and AO22 gates), and the tile came
to 12.600 mW, 10.7 % below the release. Its area grew by 180 um2 in synthesis,
though, and the routed tile filled 54.1 % of the L, over the floorplan's
band. With clock gating on, synthesis put 13 gates into the tile. They have
no scan enable, so by reasoning the registers behind them would not shift
while their enable is low; that variant failed the flow's clock slew limit at
the clock tree and was not pursued. Weight 1 overflowed two gcell edges of the global routes at 0.80.

Attempt 5 took the released tile's pins as they stand in its floorplan DEF
(the pin placer had put them elsewhere for the new netlist, which changed the
abstract), and moved every
register with 60 ps of setup slack at each of its pins to the RVT flop after
the clock tree. 2,108 of the 2,176 flops moved, and a whole sign-off run of it
passed every check but the record (12.43 mW, setup +42.2 ps). The project's
floorplan check still failed it at 54.0 %.

Synthesis alone sets the area, so attempt 6 looked for a mapping with less
area at the same power, by the synthesizer's own estimate of the workload's
power (a minute a run):

======================  ==========  =========
Synthesis               area (um2)  est. (mW)
======================  ==========  =========
release, no weight      3,086       9.34
weight 0.5              3,181       8.37
weight 4                3,266       8.24
longest search, w=0.4   2,943       7.94
longest search, w=1     3,078       7.98
longest search, w=2     3,109       7.98
======================  ==========  =========

The longest search gives both less area and less power than the default one.
Its smallest netlist (w=0.4) routed to 49.3 % of the L, under the band, and
w=2 came to 51.5 %. At 0.80 the clock slews on global routes were fragile:
the w=0.5 netlist saw 67.7 ps at a tree buffer's input, over the flow's 60 ps
limit, which BUFx12 on the tree levels above the leaves brought to 50.0 ps,
but the w=2 netlist still saw 65.8 ps with them, and 66.1 ps with tree
buffers at most 40 um apart as well. At 0.75 with BUFx12 it routed with
56.6 ps.
Its whole sign-off run (``build/signoff/dem_tile_lp``, on the build of commit
``054c05e``) gave SIGNOFF PASS with 28 checks passed, 11.883 mW, setup +47.1 ps
and hold +5.6 ps.

After
-----

The recovered tile's figures come from its whole sign-off run; its own
breakdown is ``runs/power/breakdown_lp.rst``.

==================================  ========  =========  =======
Share (mW)                          released  recovered  change
==================================  ========  =========  =======
total                               14.109    11.883     -15.8 %
internal                            6.253     5.280      -15.5 %
switching                           7.831     6.591      -15.8 %
leakage                             0.026     0.011      -57 %
clock (sign-off's group)            0.897     0.801      -10.7 %
sequential                          3.021     2.864      -5.2 %
combinational                       10.190    8.218      -19.4 %
pair compare                        8.04      6.41       -20.2 %
element filters                     3.90      3.62       -7.4 %
clock tree                          0.89      0.80       -10.8 %
rank select                         0.59      0.45       -23.5 %
tie-break, bank, LSB, split, ports  0.69      0.61       -11.5 %
repair buffers                      4.25      3.13       -26.3 %
logic x1                            3.79      3.78       -0.1 %
logic x2                            1.76      1.00       -43.0 %
flops                               3.02      2.86       -5.2 %
==================================  ========  =========  =======

============================  ========  =========
Layout                        released  recovered
============================  ========  =========
placed cells                  26,148    25,433
cell area (um2)               3,531     3,477
share of the L                52.3 %    51.5 %
repair buffers                3,307     2,935
clock tree buffers            106       80
hold buffers                  153       46
RVT flops                     0         2,137
routed wire (um)              215,796   183,125
switched wire (um per cycle)  77,035    63,133
setup at SS, func and shift   +48.1 ps  +47.1 ps
hold at FF                    +5.3 ps   +5.6 ps
IR drop, tile share           0.273 %   0.311 %
============================  ========  =========

From the power check's instance tables (``power/instances.tsv`` of the two
runs), the compare array's power fell by 1.62 mW, most of it in the buffer
trees of the cost buses (switching of the repair buffers 3.75 to 2.89 mW)
and in the comparators that synthesis mapped anew. The switched wire fell by
18 %, as the freed array sits closer to the filters that feed it. The flops'
clock-pin power fell by 0.14 mW with the RVT flops. The IR share rose from
0.273 % to 0.311 % of the supply, still under the tile's 0.4 %, because the
same current now flows in a denser array.

At the top (``dem_top_lp``, whose own layout is that of ``dem_top_mute``), the
eight recovered tiles count 95.06 mW and the top's own cells 2.59 mW as
before, 97.65 mW against 115.46 mW in release 1.2 and the goal of 104.50 mW.
Its whole sign-off run gave SIGNOFF PASS with 30 checks passed, setup +63.5 ps
and hold +7.4 ps; flat timing through both levels gave setup +46.7 ps and hold
+7.5 ps, and the IR drop through the levels at 1.25 times the peak is 0.82 %
on VDD, 0.99 % on VDD_DEM and 1.32 % on VSS.

The remaining power is still the compare array (54 %) and the filters
(30 %). Both are shaped by the RTL: each of the fifteen costs goes, twice, to
28 comparators, and every comparator switches on about half the cycles.

What was not done
-----------------

- The clock tree (0.89 mW) kept its leaf slew aim of 37.5 ps. A looser aim
  (``-load_ratio 0.8``) put 60.1 ps on a leaf buffer's input at the clock-tree
  stage, over the flow's limit.
- Power recovery by repair (``repair_timing -recover_power``) changed no cell
  after the priced repairs.
- A higher price on power in placement (``-area_per_power 1``) raised the CTS
  estimate from 12.19 to 12.23 mW and failed the clock slew limit on global
  routes.
- Clock gating by synthesis was stopped, as above. The RTL already gates the
  coefficient bank, whose registers take 0.03 mW.
- Leakage (0.03 mW) was not worth a lever.
- The element filters' adders and the compare array's structure are the
  RTL's, and most of the remaining power is there. A later release could
  share one cost mux per element between its comparators, or compare fewer
  bits, but that is an RTL change.

Clean build
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh checkout of commit
``2714d22``, with an empty ``build/`` (started on 2026-12-25 at 21:08 UTC,
334 minutes), rebuilt both grades and the recovered tile from synthesis to
GDS, made the ECO on each grade's released top, took the 850 MHz ECO'd top
over for ``dem_top_lp``, and ran ``signoff run --release`` on each
configuration in a run of its own, one after the other, with the record rows
compared::

    SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dem_top_mute: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dem_tile_g1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dem_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dem_top_g1000_mute: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dem_tile_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dem_top_lp: 31 passed; not applicable: antenna, rebuilt, faults

After the sign-off runs of each grade, and after those of the recovered tile
and its top, it ran every own check of that build, each also on its bad input,
and all of them passed or caught their bad inputs. While the 850 MHz grade
ran, make built the 1 GHz tile and top and the recovered tile through their
flows in the same checkout (``make GRADE=g1000 BUILD=build/g1000 tile top``
and ``make GRADE=lp BUILD=build/lp RELEASE_BUILD=build tile``, each in its own
build folder), which the run then found up to date. No two sign-off runs
overlapped.

The run's results were held to the earlier runs:

- The synthesized and final netlists and the final DEFs of the six released
  configurations, and the released abstracts, are the same files as in the
  clean run of release 1.2. Their GDS have the same content
  (``scripts/gds_same.py``, which leaves the header dates out and reports a
  box moved by one database unit).
- The recovered tile's synthesized and final netlists, DEF and abstract are
  the same files as in the working build whose sign-off runs gave the figures
  above, and its GDS has the same content.
- Every figure in the sign-off reports of all eight configurations equals
  that of the earlier run (release 1.2's clean run for the six released ones,
  the working build's ``--release`` runs for ``dem_tile_lp`` and
  ``dem_top_lp``), but for the time that the bench took.

Lines from the recovered build's own checks::

    utilization 51.5% of the L (allowed 51.0 to 53.0%), 0 in the notch
    pins: 73 signal pins read, 73 in the released tile
    equiv final dem_tile: 63 points, 63 proved (27 outputs, 36 register inputs, 0 tile pins; 2188 registers, 27573 physical cells left out)
    equiv final dem_tile: caught the changed netlist, 63 points, 1 failed (refuted at element_en[1])
    FIGURE slvt_share_tile 2.71
    FIGURE slvt_share_design 2.69
    equiv final dem_top_lp: build/lp/dem_top_lp/final.v is build/dem_top_mute/final.v, proved in build/dem_top_mute/equiv_final
    flat func SS setup 46.7 ps hold 25.7 ps
    flat shift FF setup 9129.9 ps hold 7.5 ps
    rail       top mV  tile mV   sum mV  x1.25 %  limit %
    VDD          4.58     0.00     4.58    0.818      3.0  pass
    VDD_DEM      3.73     1.81     5.54    0.990      3.0  pass
    VSS          5.21     2.18     7.38    1.319      3.0  pass
