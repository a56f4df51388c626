Top to GDS and its whole sign-off
=================================

The top was taken from its clock trees through routing, a scripted ECO stage
and the GDS merge with the eight routed tiles, then through a whole sign-off
run. The tiles enter as their abstract, their Liberty views at SS, TT and FF
and their GDS, all from the tile's passing run.

Clock slew before detailed routing
----------------------------------

The tree cells are held from repair, and the flow's own gate (60 ps at SS and
FF on every clock pin, register, clock gate or tree buffer) stopped the route
stage at 70.7 ps on clkbuf_6_2__f__02332_/A, a BUFx4 driving 58 um. The route
stage now upsizes the driver of any clock pin over 55 ps after the first
global route (BUFx4 to x8 to x12 to x16f) and moves a root buffer fed by a
clock port or the test clock mux halfway towards its loads. The worst pin was
then 54.4 ps (u_tile_gate5.u_icg/CLK), and 45.7 ps after the ECO. Sign-off
reads 29.2 ps at TT on register clock pins.

DAC pins on the channel straps
------------------------------

The first detailed route left 25 shorts and spacing markers on M4 and M5 at
the die's north and south edges. The pin placer had put DAC pins under the
channels' M5 strap pairs, which run to the die edge. The pins now take the
free span of each channel after its first strap pair, and the route closes
with no marker.

Ports and the ECO
-----------------

The first sign-off of the routed top failed port_buffers: 134 ports met logic
directly (samples into the AND that synthesis folds the reset into, DAC pins
from inverters behind the scan flops' QN). Placement now buffers every port
after scan stitching. The first ECO on extracted wires repaired func only and
left shift hold at -3.5 ps on cross-domain D pins, since both trees run on
tclk in shift. The ECO now times both modes together.

==================================  ==============  =============  ===============
figure                              global route    ECO start      final
==================================  ==============  =============  ===============
setup WNS, both modes, SS and FF    +126.4 ps       +138.1 ps      +94.4 ps
hold, both modes                    +17.9 ps        +6.8 ps        +11.1 ps
TNS                                 0               0              0
overflow, router violations         0, 0                           0, 0
==================================  ==============  =============  ===============

Whole run
---------

The first whole run took 28 minutes and failed four checks:

::

    SIGNOFF FAIL dem_top (not signed off): 26 passed; failed: gatesim, crossings, levels, record

- crossings: the internal resets assert at once through the reset
  synchronizers' set and reset pins and reach every register's synchronous
  reset, which the reset scheme does not describe (2,059 endpoints). They are
  listed as scheme other with the reason, which sign-off prints as not
  verified.
- levels: a rebuilt tile GDS differed from the judged one only in its time
  stamps. The judged file was restored, and make leaves it.
- gatesim: the testbench's test-mode check compared all 18 scan outputs with
  0 after the raw power-good fell, but chains 16 and 17 are the top's own
  always-on flops and pass no clamp. The check now covers the 16 tile chains
  and requires the top's two to be known.
- record: the first run of a level has no row.

With the tiles' power counted, the power and ir checks read 113.65 mW
(110.84 mW in the eight tiles, 2.82 mW in the top) and the top's drops
VDD 0.661%, VDD_DEM 0.613% and VSS 0.769% against its 2.0% share.

Other figures of that run: setup +117.2 ps (func, SS, u_loader.channel[1] to
u_loader.coef_data[1]), hold +8.1 ps (shift, FF, into
g_pending[1].u_pending_sync.stage1), sclk port registers within 7.5 ps of
their mean, 14,031 placed cells, 1,833 um2 of cells, 169.8 mm of wire,
router 0, DRC 0 beyond the stock markers, LVS clean. About 32,000 decap
cells fill the spine and channels.

Second whole run and the checks beside it
-----------------------------------------

With the crossings listed and the tile's judged GDS restored, the run with
``--record`` failed only gatesim. On the final netlist the scanpath run's
shift loads the coefficient store with the scan pattern, and the power-up
after it met unknown coefficients (the RTL has no chains, so the RTL runs had
passed). The bench now clears the store with ``presetn`` after shifting, and
the run passes on a rebuild of sign-off's own gate-level bench from every
start.

::

    SIGNOFF FAIL dem_top (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

On that run's netlists and parasitics the project's own checks gave:

=====================================  ===========================================  ======
check                                  figure                                       result
=====================================  ===========================================  ======
flat timing, func, SS and FF           setup +37.5 ps (a tile path), hold +13.1 ps  pass
flat timing, shift, SS and FF          setup +261.4 ps, hold +13.1 ps               pass
flat timing, tiles_off, SS and FF      setup +117.5 ps, hold +16.8 ps               pass
IR at 1.25 x peak, VDD                 0.827% (top 4.63 mV)                         pass
IR at 1.25 x peak, VDD_DEM             1.101% (top 4.29 mV, tile 1.88 mV)           pass
IR at 1.25 x peak, VSS                 1.301% (top 5.38 mV, tile 1.90 mV)           pass
scan shift, 18 chains                  16 x 1,166, 528 and 1,569 flops              pass
SLVT share                             tile 11.33%, top 1.35%, design 10.75%        pass
=====================================  ===========================================  ======

Each of these checks was also seen to fail on its bad input: flat timing with
sclk cut to 600 ps (-538.5 ps), the IR check with the top's VDD 25 mV lower
(5.29%), and the scan shift with a cut link in chain 16 and with a tile's
scan-out clamp tied shut.

Third whole run
---------------

The whole run with the corrected bench and the recorded row passed every
check (build/signoff/dem_top, 30 passed):

::

    SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the second run: setup +117.2 ps, hold +8.1 ps,
113.65 mW, 14,031 placed cells, port skew 42 ps and clock slew 29.2 ps.

From a clean checkout
---------------------

``make signoff`` on a clean checkout of commit e6d146f rebuilt both levels to
GDS and ran both whole sign-offs and every check of the project's own in one
go, in about 35 minutes. Both levels gave ``SIGNOFF PASS`` with their record
rows compared, every own check passed and caught its bad input, and the
figures repeated those of the runs above exactly (flat timing func SS
+37.5 ps, IR at 1.25 x peak 0.827%, 1.101% and 1.301%).
