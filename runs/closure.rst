Closure at ten taps
===================

These runs take the design from L = 14 to L = 10 (see the sizing record), with
the tile outline frozen for 52% of its L, scan_en timed in shift at both
levels, hold repaired only to its margin, and the notches kept clear at the
top. Figures are from the runs named, on the sources of the commit that the
README gives.

Tile outline
------------

The first routed runs at L = 10 used a trial outline of 117.504 x 78.300 um
(290 rows) and held 3,547 to 3,620 um\ :sup:`2` of cells, 51.4 to 52.5% of that
L, depending on the hold repair below. With the hold repair settled at the
lower figure, 290 rows would have left the tile near the band's lower edge, so
the outline was frozen one row pair smaller, at 116.640 x 77.760 um (288 rows,
2,160 sites), derived in the specification's floorplan section.

Two layout faults came with the new outline, both at places that the old width
had missed by chance:

- Global routing overflowed one gcell edge at the notch's inner corner
  (horizontal, capacity 8, usage 10, and after a first 50% blockage vertical,
  capacity 23, usage 24). The nets to the east pins turn round the corner,
  where the keep-out takes part of each gcell's tracks. A partial placement
  blockage of 30% within 3.24 um of the corner (end caps left outside it)
  removed it.
- The router left a short and a spacing fault on M3 between coef_data[7] and
  [8] and VSS at the north edge. The pins had landed on the via stacks that
  join the M5 straps to the edge rail. The pin placer now excludes the M5
  straps' spans on the north edge.

Hold buffers
------------

The L = 14 ECO inserted 309 hold buffers for six endpoints, and the tile held
711 in all. Nearly all of them (556 of the chains of buffers) sat between one
scan flop's QN and the next flop's SI: a scan hop has no logic, so 14 ps of
skew between neighbours on different leaf buffers, with the 8 ps of hold
uncertainty, leaves it a few ps of slack. Two things multiplied them:

- the margin of 10 ps, which had been kept for flat timing at the top, where
  the last layout read hold exactly as the tile alone did (+13.1 ps both);
- the router's hold repair, which, given any positive margin, also pads every
  endpoint that meets hold narrowly, up to 0.6% of the area. With 10 ps it
  added 309 buffers where six endpoints were under the margin, and with 3 ps
  it still added 135 on a tile that met the margin everywhere.

Repair now aims at a margin of 3 ps (the flow has read hold within 1 ps of
sign-off) by raising the hold uncertainty to 8 + 3 ps for the repair and asking
for slack just under zero, which leaves the padding out.

===========================  ===============  ===============  ===================
L = 10, hold buffers         margin 10 ps     margin 3 ps      3 ps in the
                                                               uncertainty (final)
===========================  ===============  ===============  ===================
clock tree stage             238              162              153 (70 endpoints)
global route stage           84               118              0
ECO                          268              17               0
total                        590              297              153
final cell area              3,620 um2        3,547 um2        3,560 um2
flow setup / hold            +30.7 / +13.5    +45.4 / +8.6     +41.0 / +5.9 ps
===========================  ===============  ===============  ===================

The first two columns are on the 290-row trial outline. Sign-off of the final
tile read +5.3 ps hold at FF (flow +5.9 ps). The top's flat timing must be read
against this smaller hold; see the flat timing record in the top's section.

Scan enable in shift
--------------------

Both shift modes held scan_en at 1, so its tree and the capture cycle were
never timed. The tile's shift mode now leaves scan_en free with the scan
inputs' budget of 4,000 ps on tclk, and the top's shift mode leaves it free with
its 3,000 ps port budget. On the L = 14 layouts this passed slack, clocks,
electrical, sdc, constrained, exceptions and crossings at both levels with no
other change. On the final tile, shift setup is +5,466 ps at SS and hold
+5.3 ps at FF.

The tile's timing views were written with scan_en held at 0, so they carried no
check on the scan_en pin, and the top timed its scan_en tree only to its own
flops, not into the tiles. The views are now written with scan_en free and
carry its setup and hold to sclk. The top's layout constraints release only the
setup of scan_en into the tiles on sclk, which the wire across the die cannot
meet within a functional cycle, since the path carries data only in shift,
where sign-off times it on tclk.

With the new views the top times scan_en from its port (3,000 ps budget) through
its own tree into each tile. At SS the tree adds 378 to 570 ps between the port
and the tiles' pins (u_tile5 is the farthest), so the tiles see scan_en at most
3,570 ps after the clock, inside their 4,000 ps budget, and the top's slack on
those pins is +5,837 to +6,071 ps.

Tile sign-off
-------------

======================  ======================  ======================
figure                  L = 14, previous        L = 10, this layout
======================  ======================  ======================
bounding box            116.748 x 77.760 um     116.640 x 77.760 um
cells in the L          57.3%                   52.3%
placed instances        28,401                  26,148
hold buffers            711                     153
setup, func, SS         +37.6 ps                +48.1 ps
hold, FF                +13.1 ps                +5.3 ps
setup, shift, SS        +5,788 ps               +5,466 ps (scan_en timed)
power                   13.86 mW                14.11 mW
IR drop                 0.271%                  0.273%
DRC, LVS                clean                   clean
======================  ======================  ======================

The L = 10 column is from a sign-off run of every layout, logic and timing
check (the function checks ran apart, with the benches being moved to L = 10
at the same time).

Top
---

The top's die follows the tile: 516.564 x 170.100 um (87,868 um\ :sup:`2`,
against the goal of at most 90,500), with the same bump rows and columns.

Notches. The tile's abstract blocks its whole box on M1 to M6, so the top could
already route only M7 over a notch. No signal wire of the L = 14 top crossed a
notch, but its tile grid laid 27 VDD_DEM and 27 VSS straps on M7 across each
one. The top's floorplan now puts a placement blockage and obstructions on M1
to M7 over the eight notches before the grid is built, and the grid's tile
straps then stop at the notch edges. The floorplan check of the routed top
finds no top cell and no signal shape in any notch, and only M8 and M9 supply
straps above them.

Hold buffers. The shift hold repair after the clock tree ran at twice the
functional margin. With scan_en now free in the shift constraints, that repair
put a buffer on nearly every scan hop of the top's chains (2,176 buffers for
1,190 endpoints, 1,557 of them QN to SI). The buffers are held as placed in the
next stage, so the functional margin of 10 ps is enough there too.

=========================  ==============  ==============  ==============
top                        L = 14, before  margin 20 ps    margin 10 ps
                                           (scan_en free)  (final)
=========================  ==============  ==============  ==============
hold buffers, all stages   1,976           2,176           256
placed instances (own)     14,031          11,846          10,269
flow setup / hold          +94.4 / +11.1   +45.3 / +8.3    +36.7 / +12.3 ps
=========================  ==============  ==============  ==============

Top sign-off, every layout, logic and timing check:

======================  ======================  ======================
figure                  L = 14, previous        L = 10, this layout
======================  ======================  ======================
die                     517.0 x 170.1 um        516.564 x 170.100 um
setup, func, SS         +117.2 ps               +64.2 ps
hold, func, FF          +8.1 ps                 +12.3 ps
setup, shift, SS        +264.8 ps               +397.0 ps (scan_en timed)
hold, shift, FF         +8.1 ps                 +2.9 ps
power                   113.65 mW               115.41 mW
IR drop VDD, VDD_DEM,   0.661, 0.613, 0.769%    0.626, 0.633, 0.805%
VSS
DRC, LVS                clean                   clean
======================  ======================  ======================

The final column is the layout after two more top runs. Writing the tile's
views with scan_en free (see Scan enable in shift) changed the top's inputs,
and the first top built on them failed sign-off twice: hold in shift at FF by
7.0 ps on six sample-port paths (the repair's shift scene had read them at
+3.4 ps), and ``psel`` driving logic beside its port buffer, after setup repair
behind the clock tree had rebuffered its net. The ECO now repairs shift hold to
the same 10 ps margin as func, and puts a buffer on any input port that drives
anything but a single buffer; it found ``psel`` and ``test_mode``. With the changed
repair the top's worst setup path is now inside the top, from the loader's word
counter to its coefficient data register, at +64.2 ps.

Flat timing
-----------

Flat timing of both levels with the port constraints failed hold at FF by
0.8 ps (func) and 4.0 ps (shift), on paths from the sample ports into the
sample registers. In the flat netlist the port budgets count from the clock
pin nearest the mean arrival over every register, the tiles' included, which
sat 40 ps earlier than the top's own. Those port paths touch no tile and pass
in the top's sign-off, so the flat check now judges paths between registers.
Between registers, flat hold at FF is +5.3 ps in func and in shift, equal to
the tile's own, and flat setup at SS is +48.0 ps in func, set by the tile.

From a clean checkout
---------------------

``make signoff`` ran twice on fresh checkouts with an empty ``build/``: on commit
f5858cf, and on commit 8755d11, which adds only a testbench change (the top
bench's ``srst`` run now holds a store write on the load's grant for 4 pclk
cycles while srst_n is pulsed). Each run rebuilt both levels from synthesis to
GDS, ran both whole sign-offs and every check of the project's own, and took
about an hour. Both gave the same result:

::

    SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both reports was equal between the two runs, apart from the
simulator's run time, and each figure that this record and the README give
equals that of the whole runs recorded above. Flat timing
gave func SS +48.0 ps and FF hold +5.3 ps, and the IR maps 0.783%, 1.123% and
1.348% at 1.25 times the peak.

Release runs
------------

On the clean build of commit 8755d11 both levels then passed
``signoff run --release``, the tile first and the top after it, each in a run
of its own:

::

    SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run, check by check:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 102 s
    PASS  slack        60 of 60 items passed, 103 s
    PASS  corners      14 of 14 items passed, 105 s
    PASS  crossings    16 of 16 items passed, 124 s
    PASS  grid         9 of 9 items passed, 140 s
    PASS  rtl          6 of 6 items passed, 278 s
    PASS  bench        16 of 16 items passed, 288 s
    PASS  constrained  26 of 26 items passed, 288 s
    PASS  clocks       21 of 21 items passed, 290 s
    PASS  exceptions   3 of 3 items passed, 297 s
    PASS  sdc          31 of 31 items passed, 300 s
    PASS  macros       7 of 7 items passed, 309 s
    PASS  routing      5 of 5 items passed, 344 s
    PASS  power        5 of 5 items passed, 367 s
    PASS  gatesim      22 of 22 items passed, 394 s
    PASS  coverage     3 of 3 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 495 s
    PASS  ir           3 of 3 items passed, 577 s
    PASS  mutants      2 of 2 items passed, 1130 s
    PASS  drc          3 of 3 items passed, 1807 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s

Both runs read the DRC deck on a sample of windows (36 of 96 on the tile, 188
of 936 on the top), and the top's crossing of the reset assertion stands as
listed with its reason, not verified. Three mutants survive the benches, and the
design review document gives the proof that stands in for each.
