Runs
====

Each row is one run of the flow or of sign-off that decided something. Setup
slack is at SS and hold at FF unless noted, and "ideal" means before the clock
tree. The records of the runs are beside this table. DRC is the count of the
kit's deck on sign-off runs and the router's own marker count elsewhere.

==================================  =====  =============================  ==============  ========  ============  ========  ===  ===============  ====================
run                                 level  stage reached                  WNS (ps)        TNS (ps)  hold (ps)     overflow  DRC  cell area (um2)  record
==================================  =====  =============================  ==============  ========  ============  ========  ===  ===============  ====================
sizing, L = 8 to 14                 tile   synthesis                      met (estimate)  0         n/a           n/a       n/a  2,291 to 2,817   sizing.rst
L = 14, whole bank north            tile   placement                      -25.9           n/a       n/a           n/a       n/a  3,685            tile_placement.rst
L = 14, active taps free            tile   placement                      +11.2           0         n/a           n/a       n/a  3,799            tile_placement.rst
L = 14, notch rows                  tile   placement                      +24.3           0         -1.8 (ideal)  n/a       n/a  3,793            tile_placement.rst
first routed trial                  tile   route                          +38.9           0         +9.4          0         1    3,851            tile_route_trial.rst
routed, port buffers                tile   route                          +63.1           0         +8.8          0         0    3,845            tile_route_trial.rst
ECO without wires                   tile   sign-off, FAIL                 +46.8           0         +9.4          0         0    3,847            tile_signoff.rst
ECO on extracted wires              tile   sign-off, PASS                 +37.6           0         +13.1         0         0    3,870            tile_signoff.rst
early IR, first grid                top    placement                      +122.3          0         +3.7 (ideal)  0         n/a  n/a              top_ir_early.rst
early IR, VDD across rows           top    placement                      +102.8          0         +3.8 (ideal)  0         n/a  n/a              top_ir_early.rst
top global route                    top    route                          +126.4          0         +17.9         0         n/a  n/a              top_signoff.rst
top ECO on extracted wires          top    ECO                            +94.4           0         +11.1         0         0    n/a              top_signoff.rst
top first whole run                 top    sign-off, FAIL                 +117.2          0         +8.1          0         0    1,833            top_signoff.rst
top run with record                 top    sign-off, FAIL                 +117.2          0         +8.1          0         0    1,833            top_signoff.rst
flat, both levels, func             both   flat timing                    +37.5           0         +13.1         n/a       n/a  n/a              top_signoff.rst
top final whole run                 top    sign-off, PASS                 +117.2          0         +8.1          0         0    1,833            top_signoff.rst
make signoff from a clean checkout  both   sign-off, PASS at both levels  +37.6           0         +8.1          0         0    n/a              top_signoff.rst
placement trials, L = 10 and 12     tile   placement                      +74.7, +8.4     0         +10.9, +7.8   n/a       n/a  3,509, 3,640     sizing.rst
L = 10, hold margin 10 ps           tile   ECO (290-row trial outline)    +30.7           0         +13.5         0         0    3,620            closure.rst
L = 10, hold margin 3 ps            tile   ECO (290-row trial outline)    +45.4           0         +8.6          0         0    3,547            closure.rst
L = 10, frozen outline              tile   route, FAIL (1 gcell edge)     n/a             n/a       n/a           13        n/a  n/a              closure.rst
L = 10, corner blockage, pins       tile   sign-off, PASS                 +48.1           0         +5.3          0         0    3,531            closure.rst
top, shift hold margin 20 ps        top    ECO                            +45.3           0         +8.3          0         0    n/a              closure.rst
top, shift hold margin 10 ps        top    sign-off, PASS                 +194.9          0         +3.5          0         0    1,409            closure.rst
flat, both levels, every mode       both   flat timing, registers         +48.0           0         +5.3          n/a       n/a  n/a              closure.rst
top, tile views with scan_en        top    sign-off, FAIL                 n/a             0         -7.0 (shift)  0         0    n/a              closure.rst
top, ECO shift hold, port buffers   top    sign-off, PASS                 +64.2           0         +2.9          0         0    1,387            closure.rst
make signoff, clean, f5858cf        both   sign-off, PASS at both levels  +48.1, +64.2    0         +5.3, +2.9    0         0    3,531, 1,387     closure.rst
make signoff, clean, 8755d11        both   sign-off, PASS at both levels  +48.1, +64.2    0         +5.3, +2.9    0         0    3,531, 1,387     closure.rst
release runs on 8755d11             both   release, PASS at both levels   +48.1, +64.2    0         +5.3, +2.9    0         0    3,531, 1,387     closure.rst
probe, released layouts at 1 GHz    both   sign-off --only, FAIL          -127.9, -111.8  n/a       n/a           n/a       n/a  3,531, 1,387     g1000.rst
1 GHz, no RVT, high effort          tile   sign-off, FAIL (IR 0.433%)     +37.6           0         +7.3          0         0    3,450            g1000.rst
1 GHz, M6 pair above the notch      tile   sign-off, PASS                 +37.2           0         +4.2          0         0    3,443            g1000.rst
1 GHz top, before the tile's run    top    sign-off, FAIL (levels)        +60.9           0         +9.0          0         0    1,400            g1000.rst
1 GHz top with record               top    sign-off, OPEN (bench)         +60.9           0         +9.0          0         0    1,400            g1000.rst
1 GHz flat, every mode              both   flat timing, registers         +36.5           0         +4.2          n/a       n/a  n/a              g1000.rst
make signoff, clean, 47483c5        both   PASS x3, OPEN (1 GHz top)      +48.1 .. +64.2  0         +2.9 .. +9.0  0         0    n/a              g1000.rst
release runs, release 1.1           both   PASS x3, FAIL (1 GHz top)      as above        0         as above      0         0    n/a              g1000.rst
1 GHz top bench at 850 MHz counts   top    bench on RTL, FAIL (2 runs)    n/a             n/a       n/a           n/a       n/a  n/a              g1000_top_bench.rst
make signoff --release, 29ae15c     both   release, PASS x4               +48.1 .. +64.2  0         +2.9 .. +9.0  0         0    n/a              g1000.rst
mute ECO, gates at the D pin        top    ECO (1 GHz)                    -155.0          -155.0    +12.3         0         0    n/a              mute.rst
mute ECO, gates ahead of holds      top    ECO (1 GHz)                    -28.2           -28.2     +12.3         0         0    n/a              mute.rst
mute ECO, gates beside loads        top    ECO, both grades               +36.7, +29.9    0         +12.5, +12.3  0         0    n/a              mute.rst
mute, 850 MHz, first whole run      top    sign-off, FAIL (gatesim)       +64.2           0         +7.4          0         0    1,427            mute.rst
mute, record runs                   top    sign-off, both grades          +64.2, +59.4    0         +7.4, +3.8    0         0    1,427, 1,442     mute.rst
mute, release runs                  top    release, PASS x2               +64.2, +59.4    0         +7.4, +3.8    0         0    1,427, 1,442     mute.rst
make signoff --release, da64ace     both   FAIL (850 MHz mute, bench)     +48.1 .. +64.2  0         +2.9 .. +7.4  0         0    n/a              mute.rst
make signoff --release, c48170d     both   release, PASS x6               +37.2 .. +64.2  0         +2.9 .. +9.0  0         0    n/a              mute.rst
power of the released tile          tile   sign-off --only power          n/a             n/a       n/a           n/a       n/a  3,531            power.rst
lp, no trial buffers kept           tile   ECO; 14.541 mW                 +33.3           0         +7.5          0         n/a  3,578            power.rst
lp, layout priced on workload       tile   ECO; 13.95 mW estimated        +24.9           0         +5.5          0         n/a  3,539            power.rst
lp, compare anchored, 0.80          tile   route, FAIL (1 gcell edge)     n/a             n/a       n/a           1         n/a  n/a              power.rst
lp, compare free, 0.80              tile   ECO; 13.568 mW                 +27.0           0         +4.0          0         n/a  3,534            power.rst
lp, synthesis priced, w=4           tile   ECO; 12.600 mW, 54.1 % of L    +27.7           0         +5.1          0         n/a  3,680            power.rst
lp, released pins, RVT flops        tile   sign-off, FAIL (record)        +42.2           0         +6.6          0         0    3,646            power.rst
lp, longest search w=2, 0.75        tile   sign-off, PASS; 11.883 mW      +47.1           0         +5.6          0         0    3,477            power.rst
make signoff, clean, 2714d22        all    release, PASS, 8 configs       +47.1, +63.5    0         +5.6, +7.4    0         0    3,477            power.rst
gap check, release 1.3 layouts      top    own check, FAIL (M2 15 nm)     n/a             n/a       n/a           n/a       n/a  n/a              tile_edge.rst
1 GHz top, new tile abstract        top    route, FAIL (scan_en)          -60.3           -179.4    +12.4         0         n/a  n/a              tile_edge.rst
850 MHz top, new tile abstract      top    sign-off, FAIL (record)        +156.5          0         +11.4         0         0    1,397            tile_edge.rst
release runs, 1.3.1, 850 MHz        both   release, PASS x3               +48.1..+156.5   0         +5.3..+11.4   0         0    3,531, 1,397     tile_edge.rst
release runs, 1.3.1, recovered      both   release, PASS x2               +47.1, +155.2   0         +5.6, +6.0    0         0    3,477, 1,437     tile_edge.rst
1 GHz top, 1.3.1, first run         top    sign-off, FAIL (record)        +58.0           0         +13.7         0         0    1,440            tile_edge.rst
release runs, 1.3.1, 1 GHz          both   release, PASS x3               +18.7..+58.0    0         +4.2..+13.7   0         0    3,443, 1,440     tile_edge.rst
==================================  =====  =============================  ==============  ========  ============  ========  ===  ===============  ====================
