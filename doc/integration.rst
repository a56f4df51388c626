Kumamoto-DEM integration notes
==============================

``dem_top`` is delivered as one hard block that sits between the digital
upconverter and the eight-channel transmit DAC. It takes one 16-bit sample per
channel on each sclk edge and drives fifteen element enables and twelve LSBs
per channel to the DAC. It runs on two supplies, the always-on VDD and VDD_DEM,
which the board PMIC switches off in radio sleep under the block's own control.
Software reaches it through an APB slave. These notes give what the chip and
the board must provide. The ports, registers and cycle timing are given in the
Kumamoto-DEM interface document, and the sizes in the Kumamoto-DEM
specification.

.. image:: images/dem_top_routed.png
   :alt: The routed top, two rows of four tiles around the always-on spine

The picture shows the routed top with its supply mesh hidden. It is drawn by
``make doc-images`` from the top's final DEF (``flow/dem_top/picture.tcl``).

Speed grades
------------

The block comes in two speed grades with the same outline, pins, bump map and
notch boxes, so that either drops into one chip floorplan. Release 1.0 is the
850 MHz grade. The 1 GHz grade (8 GS/s over the eight channels) is built by
``make GRADE=g1000`` into ``build/g1000/`` and differs only in what the table
gives. Its views are the same files under ``build/g1000/views/``. Every other
figure in these notes holds for both grades.

==================================  ===========================  ===========================
Figure                              850 MHz                      1 GHz
==================================  ===========================  ===========================
sclk period                         1.176 ns                     1.000 ns
OFF_CYCLES                          2048, 2.41 us                2400, 2.40 us
SETTLE_CYCLES                       512, 0.60 us                 600, 0.60 us
TILE_RESET_CYCLES                   16, 19 ns                    16, 16 ns
LATENCY_CYCLES                      8, 9.4 ns                    8, 8.0 ns
``pmic_dem_en`` after ``srst_n``    edge 2052                    edge 2404
POWER_REQ cleared after             within 20 sclk cycles        within 23 sclk cycles
``presetn`` falls (two pclk edges
and the synchronizer)
clamps closed after                 4 sclk edges (4.7 ns), DAC   4 sclk edges (4.0 ns), DAC
``pmic_dem_good`` falls             pins low one edge later      pins low one edge later
bounds on the sclk crossings,       1176 ps                      1000 ps
``srst_n``, ``pmic_dem_good`` and
``pmic_dem_en``
sample, DAC and APB port budgets    530 ps, 470 ps, 5 ns         530 ps, 470 ps, 5 ns
hand-off views                      ``build/views/``             ``build/g1000/views/``
==================================  ===========================  ===========================

Both grades share one RTL. The 1 GHz counts are set by the macros
``DEM_OFF_CYCLES=2400`` and ``DEM_SETTLE_CYCLES=600``, which
``designs/dem_top_g1000.json`` lists and make passes to synthesis and
simulation. A chip that simulates or synthesizes the 1 GHz RTL itself must
define them too, because without them the sequencer counts the 850 MHz values
and the PMIC gets 2.05 us of off time and 0.51 us of settling time.

The port budgets are the same absolute times in both grades, so at 1 GHz the
upconverter and the DAC keep their own shares and the block's internal paths
carry the whole cut of 176 ps. Each grade's timing views carry its own clock
insertion delay, so the chip must take the views of the grade it builds.

Clocks
------

=====  ========  ===========================  ===================================
Clock  Period    Source                       Domain
=====  ========  ===========================  ===================================
sclk   1.176 ns  the DAC's sample clock       tiles, sequencer, loader, sample and
                 (850 MHz)                    DAC registers
pclk   10 ns     the host's APB clock         APB slave, coefficient store
                 (100 MHz)
tclk   10 ns     the tester                   every flop in test, through the
                                              clock muxes
=====  ========  ===========================  ===================================

sclk and pclk are asynchronous to each other. The block uses rising edges only.
sclk must run whenever ``srst_n`` or ``presetn`` is low or the sequencer is
out of OFF, and for 9 pclk cycles after ``presetn`` rises and after each CTRL
write. It may stop once STATUS reads OFF.
pclk must run whenever ``presetn`` is low or software accesses the block, and
for 11 pclk cycles after a CHAN_MUTE write. Loads and ``irq`` wait while it is
stopped.

The three clock pins are on the west edge beside the spine. Just east of them
the two test clock muxes (``u_sclk_mux`` and ``u_pclk_mux``) select sclk and
pclk in normal operation and tclk for both domains while ``test_mode`` is high,
and the two clock trees start there. Each tile takes sclk through a clock gate
of its own in the spine (``u_tile_gate0`` to ``u_tile_gate7``), which the
sequencer opens only while the tile is powered and running. The gates' test
enable is ``scan_en``.

The port registers see sclk about 616 ps after the
sclk pin at SS. The top's timing views carry this insertion delay as the
clock tree path of the sclk pin.

Port timing
-----------

Every budget below counts from the clock edge as the block's registers see it,
that is from the mean arrival of the clock tree, the same reference that
sign-off uses. The chip's clock tree must therefore balance the upconverter's
and the DAC's registers against the block's port registers, with the insertion
delay above counted in, and not against the block's clock pin. Every clock has
35 ps of setup and 8 ps of hold uncertainty, and cells and nets carry 5% of
derate early and late.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 16 18 24

   * - Ports
     - Dir
     - Clock
     - Outside, max / min
     - Driver or load
     - Notes
   * - ``sample_ch0`` .. ``sample_ch7``
     - in
     - sclk
     - 530 / 0 ps
     - BUFx2
     - taken by the sample registers at the west edge
   * - ``dac_en_ch*``, ``dac_lsb_ch*``
     - out
     - sclk
     - 470 / 0 ps
     - 10 fF
     - launched by the DAC registers at the channel feet
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``
     - in
     - pclk
     - 5 / 0 ns
     - BUFx2
     - ``paddr[1:0]``, ``pstrb[3:2]`` and ``pwdata[31:16]`` are not read
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - out
     - pclk
     - 5 / 0 ns
     - 5 fF
     - ``prdata[31:24]`` is always 0
   * - ``srst_n``, ``pmic_dem_good``
     - in
     - none
     - bounded to 1.176 ns
     - BUFx2
     - asynchronous, no hold relation
   * - ``presetn``
     - in
     - none
     - bounded to 10 ns
     - BUFx2
     - asynchronous, no hold relation
   * - ``pmic_dem_en``
     - out
     - sclk
     - bounded to 1.176 ns from its flop
     - 5 fF
     - the PMIC samples it on its own
   * - ``scan_in[16:0]``, ``scan_en``, ``test_mode``
     - in
     - sclk, tclk in shift
     - 0.47 / 0 ns, 3 / 0 ns in shift
     - BUFx2
     - idle in normal operation
   * - ``scan_in[17]``
     - in
     - pclk, tclk in shift
     - 0.47 / 0 ns, 3 / 0 ns in shift
     - BUFx2
     - chain 17 runs through the pclk flops
   * - ``scan_out[16:0]``, ``scan_out[17]``
     - out
     - as ``scan_in`` of the same chain
     - 0.47 / 0 ns, 3 / 0 ns in shift
     - 5 fF
     -

The samples and the DAC pins keep their budgets in the tiles-off and shift
modes, where sign-off times them too. The clock pins are timed with a BUFx2
driver as well. The asynchronous pins carry a zero port delay, and sign-off
holds each of them to one period of its clock instead, measured from the pin
without clock latency (``set_max_delay -ignore_clock_latency``).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 50

   * - Reset
     - Clock
     - Minimum length
     - What it clears
   * - ``srst_n``
     - sclk
     - 4 sclk cycles, with sclk running
     - the sequencer, loader, sclk halves of the crossings, sample and DAC
       registers and clamp enables. While it is low ``pmic_dem_en`` is low,
       every clamp is closed, the tiles are held in reset and their clocks are
       off.
   * - ``presetn``
     - pclk
     - 4 pclk cycles, with pclk running
     - the APB slave, every register, the coefficient store and the pclk
       halves of the crossings. POWER_REQ then reads 0, so the sequencer
       powers the tiles down in its normal order.
   * - ``rst_n`` of each tile
     - sclk
     - 1 edge (the sequencer gives 16)
     - the whole tile. It is driven by the sequencer only.

Both top resets are asserted asynchronously and released through a two-stage
synchronizer in their own clock, so the logic leaves reset at the second edge
after the pin rises. The functional flops have synchronous resets, which is why
the minimum lengths are counted with the clock running. The assertion alone,
with no clock, already holds ``pmic_dem_en`` low and every clamp closed. The two
resets may be released in either order. In ``test_mode`` the synchronizers are
bypassed and the resets follow the pins. The Kumamoto-DEM interface document
(section Resets) gives what each reset does to the other domain.

Power-up and power-down
-----------------------

The block starts with VDD alone and asks for VDD_DEM itself.

1. Bring up VDD with ``srst_n`` and ``presetn`` low. The reset synchronizers
   hold ``pmic_dem_en`` low and every clamp closed even before sclk runs.
2. Start sclk and pclk and keep each reset low for its minimum length.
3. Release the two resets in either order. The sequencer starts in OFF_WAIT
   and counts its off time (2048 sclk cycles, 2.4 us) before it may raise
   ``pmic_dem_en``.
4. Write the taps and seed of all channels, then set POWER_REQ. The sequencer
   raises ``pmic_dem_en`` and waits for ``pmic_dem_good``.
5. Once good is seen, the sequencer waits 0.6 us for VDD_DEM to settle, runs
   the tile clocks with the tile resets low for 16 cycles, loads and swaps
   each channel from the always-on store, waits 8 cycles for the pipeline to
   fill and opens the clamps.
6. Wait for POWER_UP_DONE. The DAC pins then carry the encoded samples.

Power-down is started by clearing POWER_REQ.

1. The sequencer closes the clamps, so every DAC pin reads 0 from the next
   edge on.
2. It holds the tile resets low for 16 cycles with the tile clocks running,
   then stops the tile clocks and lowers ``pmic_dem_en``.
3. The PMIC switches VDD_DEM off and lowers ``pmic_dem_good``.
4. The sequencer waits for good to be low and for the off time of 2.4 us.
   POWER_DOWN_DONE is then raised, and a new POWER_REQ is taken.

VDD must be present whenever ``pmic_dem_en`` can be high. While VDD is off the
pin is not driven, so the PMIC must treat an undriven ``pmic_dem_en`` as low.
VDD is taken down only after POWER_DOWN_DONE, or with ``srst_n`` low and VDD_DEM
already off.

The sequencer counts are parameters of ``dem_power_seq`` and assume the PMIC
timing below. The states and their exits are in the Kumamoto-DEM interface
document (section Power sequencer).

==================  ===========  ===============  =====================================
Parameter           sclk cycles  Time at 850 MHz  What it allows the PMIC
==================  ===========  ===============  =====================================
OFF_CYCLES          2048         2.4 us           minimum time with ``pmic_dem_en`` low
                                                  before it rises again
SETTLE_CYCLES       512          0.6 us           settling of VDD_DEM after good is
                                                  first seen
TILE_RESET_CYCLES   16           19 ns            none, tile reset with clocks running
LATENCY_CYCLES      8            9.4 ns           none, pipeline fill before the clamps
                                                  open
==================  ===========  ===============  =====================================

The PMIC must meet these rules.

* Raise ``pmic_dem_good`` only when VDD_DEM is within its operating range.
  It may take as long as it needs after ``pmic_dem_en`` rises, and the
  sequencer waits in PMIC_ON until it does or POWER_REQ is cleared.
* Lower ``pmic_dem_good`` at least 10 ns before VDD_DEM leaves its operating
  range, whatever the cause. The block closes every clamp within 5 sclk
  cycles (5.9 ns) of the fall, and the rest covers the pads, the board and
  the PMIC's own detector.
* Lower ``pmic_dem_good`` after ``pmic_dem_en`` falls. The block keeps
  ``pmic_dem_en`` low for its off time and until it has seen good low, so a
  slow PMIC only lengthens the off time.
* Expect ``pmic_dem_en`` high throughout test, since ``test_mode`` forces it
  high so that scan shift never switches the rail.

The top testbench runs the sequencer against a board PMIC model whose good
rises 250 ns after the enable and falls 300 ns or 3.2 us after it, and against
one whose good never rises.

Normal operation
----------------

A band change is made by rewriting a channel's COEF words and writing its bit
in LOAD. The tile swaps to the new bank with no gap in the output, and
LOAD_DONE is raised. Radio sleep is entered by clearing POWER_REQ and is
complete at POWER_DOWN_DONE. The tiles are reloaded from the always-on store
at each wake-up, so software writes the coefficients only when they change.

After PMIC_FAIL, software must clear POWER_REQ and set it again to power up.
A power-up load can only be abandoned by a pclk reset, which also clears
POWER_REQ, so the tiles go back to sleep with the clamps closed. Software then
rewrites the store and sets POWER_REQ again.

Channel mute
------------

The ECO'd tops, dem_top_mute at 850 MHz and dem_top_g1000_mute at 1 GHz, can
silence single channels while the others run. Bit c of CHAN_MUTE (offset
0x018, RW, reset to 0 by ``presetn``) mutes channel c. The Kumamoto-DEM
channel mute document specifies the register, its crossing and the ECO.

A muted channel's tile is fed zero samples and keeps running. Its DAC pins
then carry mid-scale, with eight element enables high and the LSBs at 0, and
the enables still rotate from cycle to cycle as the DEM chooses which eight.
The branch is silent. This is not the clamped state of section DAC interface,
in which every pin is low and a running DAC would sit at negative full scale.
The clamps and the sequencer work as released, so a channel that is muted at
power-up comes up muted.

A write acts on the samples between 13.5 and 95.3 ns after the pclk edge that
completes it (13.0 to 93.0 ns at 1 GHz), and the DAC pins follow five sclk
edges later, at most 101.2 ns after the write (98.0 ns at 1 GHz). Reading
CHAN_MUTE back shows the written value at once but not when it took effect, so
software that must know a branch is silent waits 11 pclk cycles after the
write. Channels muted by one write go silent at the same sample. Clearing a
bit lets the channel's samples through again within the same bound, with no
coefficient reload. After ``srst_n`` every channel is muted until the sclk
side has fetched CHAN_MUTE, which takes far less than the sequencer's off
time.

The ECO puts its 11 sclk flops at the end of chain 16 and its 19 pclk flops
at the end of chain 17. The scan shift on the 850 MHz ECO'd netlist
(``make mute-checks``) reads chain 16 as 539 flops, now inverting, and chain
17 as 1,204 flops, now not inverting. A full load then takes 1,204 tclk
cycles (12.04 us).

Each ECO'd top has views of its own next to the released ones, written and
read back in the same way: a netlist, the GDS with the tiles merged, Liberty
at SS, TT and FF, SPEF for each corner, SDC for each mode and an abstract with
the released outline and pins. The files keep the released names
(``dem_top.v`` and so on), because the cell is still ``dem_top``. The tile
views are shared and unchanged. The UPF is the released one, because the ECO
adds only always-on logic in the top's own domain.

==========================  ==================================  ===============================
Configuration               Views under ``build/``              Made by
==========================  ==================================  ===============================
dem_top                     ``views/dem_top/``                  ``make views``
dem_top_g1000               ``g1000/views/dem_top/``            ``make GRADE=g1000 views``
dem_top_mute                ``views/dem_top_mute/``             ``make views-mute``
dem_top_g1000_mute          ``g1000/views/dem_top_mute/``       ``make GRADE=g1000 views-mute``
tiles of each grade         ``views/dem_tile/``,                ``make views`` of the grade
                            ``g1000/views/dem_tile/``
==========================  ==================================  ===============================

DAC interface
-------------

The DAC registers launch the ``dac_en_ch*`` and ``dac_lsb_ch*`` pins on the
rising sclk edge. The DAC side, that is the board or chip wire and the DAC's
own setup time, may take up to 470 ps before the next sclk edge as the block's
registers see it, with a load of 10 fF per pin. The minimum output delay is 0,
so the DAC's hold requirement must be 0 ps or less. Each channel's pins leave
the die at the foot of the channel east of its tile, on the die's south edge
for the south row of tiles and on its north edge for the north row.

While a channel is clamped (tiles off, power-up, power-down or a PMIC failure)
all its pins are low, which the DAC must treat as every element off. In scan
shift the DAC registers are on a scan chain and the pins toggle, so the DAC
must ignore them while ``test_mode`` is high.

Sample interface
----------------

The upconverter launches ``sample_ch0`` to ``sample_ch7`` on the rising sclk
edge. They may arrive up to 530 ps after that edge as the block's registers see
it and must not change before it (minimum input delay 0). They are timed with a
driver like the kit's BUFx2 cell. The block captures them in its input
registers at the west edge, beside the spine half of each tile row.

APB
---

The slave is APB4 at 100 MHz with 5 ns input and output delays on all APB
pins, a driver like BUFx2 on the inputs and 5 fF on the outputs. Most accesses
complete without wait states. ``irq`` is a registered level in the pclk
domain and must be synchronized by a receiver in another clock.

Test mode and scan chains
-------------------------

Every flop but the four reset synchronizer stages is a scan flop. The tester
holds ``test_mode`` high and static, which gives both domains tclk through the
clock muxes, bypasses the reset synchronizers and forces ``pmic_dem_en`` high.
Shifting is done with ``scan_en`` high at 10 ns on tclk. The 18 chains are
listed below. ``make scan-shift-top`` shifts a pattern through all of them on
the final netlists and prints each length and whether the chain inverts.

=====  ===========================================  ==============  =======
Chain  Content                                      Length (flops)  Inverts
=====  ===========================================  ==============  =======
2t     tile t (t = 0 .. 7), its ``scan_in[0]`` to   1,088           no
       ``scan_out[0]``, through the scan-out clamp
2t+1   tile t, its ``scan_in[1]`` to                1,088           no
       ``scan_out[1]``, through the scan-out clamp
16     top flops of the sclk domain, the sample     528             no
       and DAC registers included
17     top flops of the pclk domain, the            1,185           yes
       coefficient store included
=====  ===========================================  ==============  =======

A full load or unload takes as many tclk cycles as the longest chain,
1,185 cycles or 11.85 us at 10 ns.

========================================  ===================================
Tester timing                             Value
========================================  ===================================
tclk period                               10 ns, rising edges only
``scan_in``, ``scan_en``, ``test_mode``   driven at most 3 ns after a tclk
                                          edge and not before it (min 0)
``scan_out``                              valid at least 3 ns before the next
                                          tclk edge, may change right after
                                          an edge (min 0), load 5 fF
========================================  ===================================

As for the functional ports, these times count from tclk as the block's
registers see it. The tester should keep ``pmic_dem_good`` high, with VDD_DEM
up, while the tile chains are shifted, because their scan-out clamps pass only
while the raw ``pmic_dem_good`` is high. A tile without power shifts out 0. The
DAC clamps are on scanned clamp-enable flops gated by the raw
``pmic_dem_good``, so capture patterns can test each of the 216 connections
from the tiles to the DAC registers with the clamps open and closed.

Die, notches and bumps
----------------------

The die holds two rows of four tiles around a horizontal always-on spine. The
south row is placed as drawn (R0, ``N`` in the DEF) and the north row mirrored
about the x axis (MX, ``FS`` in the DEF), so that every tile's north edge faces
the spine. Each tile's notch is the southeast quarter of its bounding box in
its own frame, from W/2 to W in x and from 0 to H/2 in y. Placed, the notches of
the south row lie on the die's south edge and those of the north row on its
north edge. The notches are the keep-outs for the DAC channels' clock buffers.

The table below holds the placed origin and notch box of each tile in die
coordinates. It is written by ``make doc-tables`` (``scripts/die_tables.py``)
from the top's and the tile's final DEF.

.. begin notches

Die 516.564 x 170.100 um, tile 116.640 x 77.760 um, from the top's and the tile's final
DEF.

===========  ===============  ===========  ==================  ==================  ========
Tile         Placed at (um)   Orientation  Notch x (um)        Notch y (um)        Die edge
===========  ===============  ===========  ==================  ==================  ========
``u_tile0``  10.008, 0.000    N            68.328 to 126.648   0.000 to 38.880     south
``u_tile1``  136.656, 0.000   N            194.976 to 253.296  0.000 to 38.880     south
``u_tile2``  263.304, 0.000   N            321.624 to 379.944  0.000 to 38.880     south
``u_tile3``  389.952, 0.000   N            448.272 to 506.592  0.000 to 38.880     south
``u_tile4``  10.008, 92.328   FS           68.328 to 126.648   131.208 to 170.088  north
``u_tile5``  136.656, 92.328  FS           194.976 to 253.296  131.208 to 170.088  north
``u_tile6``  263.304, 92.328  FS           321.624 to 379.944  131.208 to 170.088  north
``u_tile7``  389.952, 92.328  FS           448.272 to 506.592  131.208 to 170.088  north
===========  ===============  ===========  ==================  ==================  ========

.. end notches

The bumps are 16 um pads on a 50 um area array with rows at y = 10, 60, 110
and 160 um. The x origin puts one column in the middle of the channel between
tile columns 1 and 2, and each tile lies under two columns, one over each half.
Each tile's four sites are taken as follows, and every column off the tiles
carries VDD.

=========================  ==============  ==============  ========
Site of a tile             South row, y    North row, y    Net
=========================  ==============  ==============  ========
west column, spine side    60 um           110 um          VSS
east column, spine side    60 um           110 um          VDD_DEM
west column, notch band    10 um           160 um          VDD_DEM
east column, notch band    10 um           160 um          VSS
=========================  ==============  ==============  ========

VDD_DEM thus takes a diagonal pair of each tile, so that no cell is far from
both of its bumps. The sites below are those that the top's floorplan wrote
(``build/dem_top/bumps.csv``), also put here by ``make doc-tables``.

.. begin bumps

44 sites on 4 rows and 11 columns (12 VDD, 16 VDD_DEM, 16 VSS), from the top's
floorplan. Each column is headed by its x in um.

=======  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
y (um)   8.304  58.304   108.304  158.304  208.304  258.304  308.304  358.304  408.304  458.304  508.304
=======  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
160.000  VDD    VDD_DEM  VSS      VDD_DEM  VSS      VDD      VDD_DEM  VSS      VDD_DEM  VSS      VDD
110.000  VDD    VSS      VDD_DEM  VSS      VDD_DEM  VDD      VSS      VDD_DEM  VSS      VDD_DEM  VDD
60.000   VDD    VSS      VDD_DEM  VSS      VDD_DEM  VDD      VSS      VDD_DEM  VSS      VDD_DEM  VDD
10.000   VDD    VDD_DEM  VSS      VDD_DEM  VSS      VDD      VDD_DEM  VSS      VDD_DEM  VSS      VDD
=======  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

.. end bumps

Supplies and IR drop
--------------------

=========  ========================  ======================================
Net        Bumps                     Feeds
=========  ========================  ======================================
VDD        12                        the always-on top, on M8 at the edges
                                     and across the middle of each tile row
                                     and along the spine, and on M9 in the
                                     channels and end margins
VDD_DEM    16                        the tiles' ``VDD`` pins, switched by
                                     the PMIC
VSS        16                        both domains
=========  ========================  ======================================

The limit is a static drop of 3% of each rail at 1.25 times the peak workload,
counted from the bumps. Static drop scales with current, so that is 2.4% at
the workload's own power, and the drops of the two levels add. We split it as
follows.

=====================  ====================  ================  ===========================
Share                  Fed from              Limit (workload)  Measured
=====================  ====================  ================  ===========================
tile, ``VDD`` and      the tile's M6 pins    0.4%              0.273%
``VSS``
top, VDD               the bumps             2.0%              0.807%
top, VDD_DEM           the bumps             2.0%              0.633%
top, VSS               the bumps             2.0%              0.732%
=====================  ====================  ================  ===========================

The workload is the peak case, all eight channels on full-scale four-carrier
signals with coefficients that notch those carriers. Sign-off's power check
gives 14.11 mW for a tile and 115.40 mW for
the whole block at TT on it. ``make ir-maps`` adds the worst drop of each level,
scales the sum by 1.25 and holds it to 3%. It gives
1.01% on VDD, 1.12% on VDD_DEM and
1.26% on VSS. The drop in the package and the board comes
on top of these figures.

The maps below show the drop at every cell through both levels at 1.25 times
the peak workload, in percent of the 0.7 V supply. Inside a tile each point is
the top's drop at that tile's pins plus the tile's own drop at the point, laid
out in the tile's orientation. The worst point of a map is therefore at most
the figure above, which adds the two worst cases wherever they are. The pads of
the rail's own bumps are drawn in white and the notches in grey. The maps are
drawn by ``make doc-images`` (``scripts/ir_pictures.py``) from the IR runs of
the whole sign-off runs of ``dem_tile`` and ``dem_top`` in release 1.3.1 (the
runs named in ``runs/tile_edge.rst``). These figures and maps are that
release's; the tile's share is unchanged since release 1.0.

.. image:: images/ir_VDD.png
   :alt: Static drop on VDD at 1.25 times the peak workload

.. image:: images/ir_VDD_DEM.png
   :alt: Static drop on VDD_DEM through both levels at 1.25 times the peak workload

.. image:: images/ir_VSS.png
   :alt: Static drop on VSS through both levels at 1.25 times the peak workload

Hand-off views
--------------

``make views`` writes every view of both levels under ``build/views/``, from a
clean checkout as well, and reads each one back. A stage reruns only when the
content of its inputs changes, the final layouts included.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - View
     - Path under ``build/``
     - Made by
     - Run
   * - tile abstract (LEF)
     - ``views/dem_tile/dem_tile.lef``
     - ``abstract-tile``
     - ``flow/dem_tile/abstract.tcl``
   * - tile GDS
     - ``views/dem_tile/dem_tile.gds``
     - ``gds-tile``
     - ``scripts/gds_merge.py``
   * - tile Liberty, SS, TT and FF
     - ``views/dem_tile/dem_tile_SS.lib`` and so on
     - ``views-tile``
     - ``flow/dem_tile/views.tcl``, one corner a session
   * - tile netlist
     - ``views/dem_tile/dem_tile.v``
     - ``eco-tile``
     - ``flow/dem_tile/eco.tcl``
   * - tile SPEF, SS, TT and FF
     - ``views/dem_tile/dem_tile_SS.spef`` and so on
     - ``views-tile``
     - ``flow/dem_tile/views.tcl``
   * - tile SDC, func and shift
     - ``views/dem_tile/dem_tile_func.sdc`` and so on
     - ``views``
     - ``flow/dem_tile/sdc.tcl``
   * - top GDS, tiles merged
     - ``views/dem_top/dem_top.gds``
     - ``gds-top``
     - ``scripts/gds_merge.py`` with the tile's GDS
   * - top abstract (LEF)
     - ``views/dem_top/dem_top.lef``
     - ``views``
     - ``flow/dem_top/abstract.tcl``
   * - top Liberty, SS, TT and FF
     - ``views/dem_top/dem_top_SS.lib`` and so on
     - ``views``
     - ``flow/dem_top/views.tcl``, one corner a session
   * - top netlist, tiles as instances
     - ``views/dem_top/dem_top.v``
     - ``eco-top``
     - ``flow/dem_top/eco.tcl``
   * - top SPEF, SS, TT and FF
     - ``views/dem_top/dem_top_SS.spef`` and so on
     - ``views``
     - ``flow/dem_top/views.tcl``
   * - top SDC, func, shift and tiles_off
     - ``views/dem_top/dem_top_func.sdc`` and so on
     - ``views``
     - ``flow/dem_top/sdc.tcl``
   * - power intent (UPF)
     - ``views/dem_top/dem_top.upf``
     - ``views``
     - a copy of ``upf/dem_top.upf``
   * - read-back summary of each level
     - ``views/work/dem_tile.loaded``, ``views/work/dem_top.loaded``
     - ``views``
     - ``scripts/view_load.tcl``, ``scripts/view_gds.py``

"Made by" names the make target that writes the file in ``build/dem_tile`` or
``build/dem_top``, from which ``make views`` copies it, or ``views`` where the
view is written in place. The netlists are those of the final stage and still
hold the fill, decap and tap cells. The SPEF files are extracted afresh in the
session of each corner. The kit has one set of RC rules, so the three files of
a level hold the same parasitics under their corner's name.

The constraints are written by the router from each mode's SDC after it has
read them on the final layout, so sourced files are resolved and each port
budget names its reference register. The tile's views are written from
constraints without drivers on the inputs, and so is the top's Liberty, which
comes from the written functional SDC less its ``set_driving_cell`` lines. A
driver would otherwise be counted into every arc from its port, the clock pin's
included, and the chip drives the pins with cells of its own.

The read-back takes each level in turn. Every file must be non-empty. The
netlist is linked against the kit, and the top's against the tile's hand-off
abstract and timing views. The constraints of every mode, the abstract and the
three Liberty views are then read in the router, and each Liberty view must
hold one cell with the abstract's signal pins. Each SPEF is read in a session
of its own, and every driver that it leaves without parasitics must drive no
load. KLayout opens each GDS, which must have one top cell of the level's name,
and the top's must place the eight tiles. ``make views-check-bad`` runs the
read-back on four bad copies of the tile's views (an empty constraints file, a
Liberty cut short, a SPEF without one net and a GDS cut short) and fails unless
each one fails.

Top abstract
~~~~~~~~~~~~

The top's LEF is the die, with its origin at the lower left corner. It blocks
M1 to M7 over the whole die except the eight notch boxes of the table above,
and M8 and M9 over the whole die. The top's floorplan keeps the notches free on
M1 to M7, so the tile grid's M7 straps stop at their edges, and the mesh on M8
and M9 runs across. The abstract still looks for metal of the top inside each
notch. Any that it finds stays blocked on its layer and is listed, notch by
notch, in the log of the run (``build/views/work/dem_top_abstract.log``). The
supply pins ``VDD``, ``VDD_DEM`` and ``VSS`` are the top's M9 straps, which lie
under the bumps. The signal pins are those of the floorplan, on M4 at the west
edge and on M5 at the channel feet.

The top's drawn shapes reach up to 23 nm past the die at the south and north
edges: the rails of the end margins' and channels' edge rows, the tiles' edge
rails and vias (see Tile abstract), and the ends of the M9 straps (9 nm). The
LEF blocks each of these parts where it lies, outside the die, on its layer
(``scripts/lef_overhang.py``, from the top's GDS), and the chip's metal must
keep the kit's spacing to them.

Top timing views
~~~~~~~~~~~~~~~~

The top's Liberty views hold one cell, ``dem_top``, in the functional mode at
SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). They are written
with the tiles' own views of the same corner and the top's extracted wires. The
model leaves out path exceptions with ``-through`` or ``-to``, so the bound on
``pmic_dem_en`` is not in it, and the asynchronous pins are better judged from
the netlist and SDC. The shift and tiles-off modes have no Liberty view, and
the chip times them from the netlist, SPEF and SDC of each level.

Tile abstract
~~~~~~~~~~~~~

The tile's LEF is the bounding box of its L, 116.640 x 77.760 um at ten taps,
with the origin at the lower left corner and the notch in the southeast quarter
in the R0 orientation. It blocks M1 to M6 over the whole bounding box, notch
included, so nothing of the top is placed or routed there below M7. Signal
pins are on the edges given in the Kumamoto-DEM specification (section Tile
placement). The ``VDD`` and ``VSS`` pins are M6 straps over the L, and the top
connects ``VDD`` to VDD_DEM.

The tile's drawn shapes reach past the bounding box at the south and north
edges: the rails of the edge rows, centred on the edge, by 9 nm on M1 and M2,
and the vias that tie them to the M5 straps by up to 23 nm (M3 17 nm, M4
12 nm, M5 23 nm, and their cuts). The LEF blocks each of these parts as well,
where it lies, as further rectangles of its obstruction section
(``scripts/lef_overhang.py`` takes them from the tile's GDS). A router that
reads the LEF then keeps its spacing to them. They are not a band along the
whole edge, since on M3 that would cover the outer ends of the north edge's
pins. A level that places the tile must leave them free of its own metal.

Power intent
~~~~~~~~~~~~

The UPF puts the top in PD_TOP on VDD and the eight tiles in PD_DEM on
VDD_DEM, with VSS shared, and gives the power states with VDD_DEM on and off.
The library has no isolation cells, so the clamps are ordinary AND gates of
``dem_clamp`` in PD_TOP, which the UPF names as the isolation of PD_DEM's
outputs with a clamp value of 0.

Low-power build
---------------

The 850 MHz grade also comes as a low-power build, ``dem_tile_lp`` under
``dem_top_lp``. It has the function, pins, pin layers, pin order and outline of
release 1.2, so its tile drops into the channel-mute top unchanged: the tile's
abstract is the released ``dem_tile.lef`` byte for byte, and the top's netlist,
DEF and database are those of ``dem_top_mute``. Only the inside of the tile
differs. It is synthesized with a price on the power of the tile bench's
workload, placed more densely with the compare array free, and 2,137 of its
2,176 flops are RVT. A chip that takes the low-power build replaces the
tile's GDS, Liberty and netlist and the top's GDS, and keeps every other view.

``make GRADE=lp BUILD=build/lp views-lp`` writes and reads back both levels'
views beside the released ones.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - View
     - Path under ``build/``
     - Differs from release 1.2
   * - tile abstract (LEF)
     - ``views/dem_tile_lp/dem_tile.lef``
     - no, the same file
   * - tile GDS, netlist
     - ``views/dem_tile_lp/dem_tile.gds``, ``dem_tile.v``
     - yes
   * - tile Liberty and SPEF, SS, TT and FF
     - ``views/dem_tile_lp/dem_tile_SS.lib`` and so on
     - yes
   * - tile SDC, func and shift
     - ``views/dem_tile_lp/dem_tile_func.sdc`` and so on
     - no, the same constraints
   * - top GDS, recovered tiles merged
     - ``views/dem_top_lp/dem_top.gds``
     - yes, in the tiles only
   * - top netlist, abstract, SPEF, SDC, UPF
     - ``views/dem_top_lp/``
     - no, those of ``dem_top_mute``
   * - top Liberty, SS, TT and FF
     - ``views/dem_top_lp/dem_top_SS.lib`` and so on
     - yes, through the tile's arcs

The power on the workload, from the whole sign-off runs at TT:

========================  ===========  ==========  =================
Configuration             release 1.2  low-power   target
========================  ===========  ==========  =================
tile                      14.109 mW    11.883 mW   at most 12.70 mW
top with its eight tiles  115.46 mW    97.66 mW    at most 104.50 mW
========================  ===========  ==========  =================

The low-power tile keeps setup slack of +47.1 ps at SS (release 1.2: +48.1
ps) and hold of +5.6 ps at FF. Its IR share is 0.311 % of the supply, against
0.273 % before and the tile's 0.4 %, because the same current flows in a
denser compare array. Both low-power configurations give SIGNOFF PASS with
``--release`` in release 1.3, beside the six released ones, and again in
release 1.3.1, whose top is the new ``dem_top_mute`` (97.66 mW there, 97.65 mW
in release 1.3). The record of the recovery is ``runs/power.rst``.

Checks outside sign-off
-----------------------

Sign-off does not measure three targets of the requirements, so the project runs short
checks of its own: the SLVT share, a four-state reset simulation and the clamp simulation.
Each is a make target that fails make on a miss or when it cannot run. ``make check-own-bad``
runs each check on a bad input and fails unless the check catches it. The simulations run
the RTL with the kit-cell models in ``rtl/sim`` in the simulator's four-state mode, in which
registers and undriven inputs start unknown.

SLVT share
~~~~~~~~~~

``make check-slvt`` runs ``scripts/slvt_share.py``. It counts the instances of each threshold
flavour by the suffix of the cell name (``_L``, ``_R``, ``_SL``) in the tile's final DEF, or
its placed DEF before the tile is routed, and in the top's DEF. The whole design counts the
top's own cells and eight times the tile's. Fill, decap and tap cells are left out, which
gives the higher share. The check fails when any row is above 28%, and when a file is
missing, cut short, or holds a cell without a flavour.

Reset simulation
~~~~~~~~~~~~~~~~

``make check-xprop`` runs ``tb/dem_top_xprop_tb.sv``. Every input starts unknown. The bench
drives ``srst_n`` and ``presetn`` low with ``sclk`` and ``pclk`` stopped at 0 and leaves
``pmic_dem_good`` unknown. The DAC registers and the APB output registers are flops with
synchronous resets, so they cannot be known before their clock runs. What the bench requires
in each phase is:

.. list-table::
   :header-rows: 1

   * - Output
     - Clocks stopped, resets low
     - Clocks running
   * - ``pmic_dem_en``
     - 0
     - 0 in reset, known after it
   * - Clamp outputs (inputs of the DAC registers)
     - 0, with the tile outputs still unknown
     -
   * - ``pready``
     - 0
     - known
   * - ``scan_out``
     - 0
     - known
   * - ``dac_en_ch*``, ``dac_lsb_ch*``
     - may be unknown
     - 0 by the second sclk edge of the reset, known after it
   * - ``pslverr``, ``irq``
     - may be unknown
     - known after the reset
   * - ``prdata``
     - may be unknown
     - known at every completed transfer

The clocks then start and each reset is held for its minimum length, 4 cycles of its own
clock. From the release on, every control output is checked at each falling edge of sclk and
pclk. The bench then powers the tiles up and checks that the DAC pins stay known when the
clamps open, because the tiles leave their unknown state only through their own reset.

Clamp simulation
~~~~~~~~~~~~~~~~

``make check-clamps`` runs ``tb/dem_top_clamp_tb.sv`` three times. Two runs replace every
tile by ``tb/dem_tile_dark.v``, a stand-in whose outputs are all unknown, as an unpowered
VDD_DEM gives. The third uses the tile RTL, since the closing time needs running tiles.

.. list-table::
   :header-rows: 1

   * - Run
     - Tiles
     - What is checked
   * - ``func``
     - stand-in
     - After a functional reset, POWER_REQ is set while ``pmic_dem_good`` stays low, so the
       sequencer waits in PMIC_ON. Every register and coefficient word is written and read
       back, then POWER_REQ is cleared. Every top output stays known, and the DAC pins and
       ``scan_out`` read 0.
   * - ``shift``
     - stand-in
     - In ``test_mode`` with ``pmic_dem_good`` low, 400 tclk cycles of shift with a capture
       cycle every 100. ``pmic_dem_en`` stays 1, every output stays known, and the DAC pins
       and the tile scan outputs read 0.
   * - ``close``
     - RTL
     - The tiles are powered up and run with samples that keep every channel's DAC pins
       nonzero. ``pmic_dem_good`` then falls at 0.1, 0.45 and 0.85 of a cycle after an sclk
       edge, once per power-up.

The closing time is the sclk edge after the fall of ``pmic_dem_good`` at which the clamp
enables are low. The DAC pins read 0 one edge later, after the DAC register, and the bench
counts the edges to that point at the ports. It fails above 4 edges, the bound in the
interface specification. The fifth edge that a late synchronizer stage can add is not
simulated.

Layout netlists
~~~~~~~~~~~~~~~

The same questions are asked of the final netlists by ``make
power-netlist-checks`` (``scripts/power_off.mk``), which ``make signoff`` runs
after both layouts are signed off:

- The router reads ``upf/dem_top.upf`` on the final top netlist, with the tile
  as its LEF macro, and the check requires the domains PD_TOP (VDD, VSS) and
  PD_DEM (VDD_DEM, VSS) and all eight tile instances in PD_DEM.
- A structural check follows every output pin of every tile instance through
  the router's buffers to its loads. Each must reach the top's logic only
  through a clamp gate whose other input comes from the sequencer's clamp
  enable or the test-mode clamp path, and no always-on flop may take a tile
  output unclamped.
- The power-off simulation runs the final top netlist with the final tile
  netlist in every tile instance. A wrapper drives every tile output unknown
  while VDD_DEM is off and clocks unknowns into every tile flop when the rail
  drops, so a tile comes back with no state. The run powers down, stays off,
  powers up and reloads, in ``func`` and in ``test_mode``. No top output and
  none of the top's 2,101 flops may be unknown at any sampled edge, and after
  each reload the DAC pins must equal the reference model for 300 edges. The
  rail drops 10 ns after ``pmic_dem_good`` falls. In ``test_mode`` the tiles'
  scan chains reach ``scan_out`` whenever ``pmic_dem_good`` is high, so
  ``scan_out[15:0]`` is unknown from power-up until the tiles' first reset
  edge. The bench leaves exactly that window out and counts it.
- The reset simulation runs from unknown state on each level's final netlist
  and requires every control output known after reset.

The bad inputs are edits of the real netlists, made at run time: a clamp gate
turned into a buffer and one clamp enable tied high (structure), one clamp
enable tied open (power-off), a tile flop without its reset and the second
stage of the sclk reset synchronizer without its reset (reset), and a UPF with
``u_tile5`` left out of PD_DEM.

Metal gaps
~~~~~~~~~~

Sign-off's DRC reads the flow's deck on a sample of windows, and that deck's
M2 and M3 spacing rules leave out gaps whose facing edges are short. ``make
check-gaps`` (``scripts/metal_gaps.py``) reads the whole GDS of the tile (M1
to M6) and of the top (M1 to M9) with its hierarchy and measures every gap
between two shapes of one layer at any edges and corners. Each gap must be at
least the smallest spacing that any of the kit's rules allows on its layer:
18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7, 40 nm on M8 and
M9. The check lists each gap below that with its place, width and facing
edge lengths, and fails; it also fails when a file, cell or layer is missing.
It does not apply the larger spacings that the kit asks between short edges.
``check-gaps-mute`` and ``check-gaps-lp`` run it on the ECO'd and recovered
tops. ``check-gaps-bad`` draws, on M2 and on M3 of a copy of the tile's GDS,
a line end 10 nm from a wire's side and two wires 15 nm apart with a short
stub, and fails unless the check lists all four where they were drawn and a
missing file fails too.

Results
~~~~~~~

The SLVT figures come from ``make check-slvt`` on the final layouts, the RTL
simulations from ``make check-xprop check-clamps``, and the netlist checks from
``make power-netlist-checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Figure
     - Limit
     - Result
   * - SLVT share, tile
     - final DEF
     - 7.23%
     - 28%
     - pass
   * - SLVT share, top's own cells
     - final DEF
     - 2.35%
     - 28%
     - pass
   * - SLVT share, whole design
     - top and 8 tiles
     - 7.00%
     - 28%
     - pass
   * - Reset simulation
     - RTL
     -
     -
     - pass
   * - Clamp simulation, ``func`` and ``shift``
     - RTL, stand-in tiles
     -
     -
     - pass
   * - Clamp closing time
     - RTL
     - 4 edges
     - 4 edges
     - pass
   * - Power intent
     - final top netlist
     - 8 of 8 tiles in PD_DEM
     - 8
     - pass
   * - Clamp structure
     - final top netlist
     - 232 of 232 tile outputs clamped
     - all
     - pass
   * - Power-off simulation, ``func`` and ``test_mode``
     - final netlists of both levels
     -
     -
     - pass
   * - Reset simulation
     - final netlists of both levels
     -
     -
     - pass

Each check was seen to fail on these bad inputs:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure reported
   * - SLVT share
     - the final tile netlist with every RVT cell renamed to SLVT
     - tile at 72.99%, above 28%
   * - SLVT share
     - a missing file, and the tile DEF cut after 2,000 lines
     - missing file, no COMPONENTS section
   * - Reset simulation
     - ``dem_top.v`` without the reset gate on ``pmic_dem_en``
     - ``pmic_dem_en`` unknown with the clocks stopped
   * - Reset simulation
     - ``dem_apb_slave.v`` without the reset of ``pslverr``
     - ``pslverr`` unknown after the reset
   * - Clamp simulation
     - ``dem_clamp.v`` with the LSB clamps tied open
     - ``dac_lsb_ch0`` unknown in ``func``, and in ``close`` the pins are not 0 twenty edges
       after the fall
   * - Clamp simulation
     - ``dem_top.v`` with the scan-out clamps opened by ``test_mode`` alone
     - ``scan_out`` unknown in ``shift``
   * - View read-back
     - the tile's views with an empty shift SDC, the TT Liberty cut short, the
       FF SPEF without one net, and the GDS cut short
     - empty file, Liberty syntax error, a loaded driver without parasitics,
       GDS end of file

The patched files are written to the build folder and the rest of the RTL is used as it
stands.

What was not checked
--------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Why, and what stands in
   * - The timing views against flat timing
     - No run compares a path through the top's Liberty with the same path in
       flat timing of both levels. The tile's views were read by the top's
       sign-off, and flat timing (``make flat-timing``) judges both levels
       together.
   * - The abstracts in a chip-level router
     - The LEFs are read back in the router and their obstructions and pins
       counted, but no chip floorplan has placed or routed against them.
   * - The GDS beyond its cells
     - The read-back counts the top cell and its instances. Design rules and
       layout against schematic are sign-off's, which reads the flow's deck on
       a sample of windows only, and that deck leaves out gaps whose facing
       edges are short. ``make check-gaps`` (``scripts/metal_gaps.py``)
       measures every gap on M1 to M9 of the whole tile and top, at any edges
       and corners, against the smallest spacing that the kit allows on each
       layer. The deck's other rules are not applied outside sign-off's
       windows.
   * - Parasitic values
     - The read-back proves that every loaded net has parasitics, not their
       values, which come from the same extraction as sign-off's.
   * - Shift and tiles-off timing through the top's model
     - The top's Liberty covers the functional mode only.
   * - The PMIC
     - Its timing is assumed as above and simulated with a behavioural model,
       not with the board's PMIC.
   * - Package and board drop
     - The IR figures count from the bumps.
   * - Timing in the power-off and reset simulations
     - The simulations of the final netlists are zero-delay, so the fifth edge
       that a late synchronizer stage can add to the closing time is not
       simulated.
