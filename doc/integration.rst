Kumamoto-DEM integration notes
==============================

``dem_top`` is delivered as one hard block that sits between the digital
upconverter and the eight-channel transmit DAC. It takes one 16-bit sample per
channel on each sclk edge and drives fifteen element enables and twelve LSBs
per channel to the DAC. It runs on two supplies, the always-on VDD and VDD_DEM,
which the board PMIC switches off in radio sleep under the block's own control.
Software reaches it through an APB slave. These notes give what the chip and
the board must provide, and the ports, registers and cycle timing are given in
the Kumamoto-DEM interface document.

Clocks
------

=====  ========  ==========================================================
Clock  Period    Source and use
=====  ========  ==========================================================
sclk   1.176 ns  The DAC's sample clock (850 MHz). The ``dac_*`` pins are
                 timed against it, so the DAC must capture them on the same
                 clock as seen at the block's pins.
pclk   10 ns     The host's APB clock (100 MHz), asynchronous to sclk.
tclk   10 ns     The tester's scan clock, used only while ``test_mode`` is
                 high.
=====  ========  ==========================================================

The block uses rising edges only. sclk must run whenever ``srst_n`` is low or
the tiles are powered, and pclk whenever ``presetn`` is low or software
accesses the block.

Supplies and bumps
------------------

=========  ======  =========================================================
Net        Bumps   Notes
=========  ======  =========================================================
VDD        4       always on, one bump column in the channel between tile
                   columns 1 and 2
VDD_DEM    16      switched by the PMIC, two bumps over each tile
VSS        16      shared ground, two bumps over each tile
=========  ======  =========================================================

The bumps form a 50 um area array, and the Kumamoto-DEM specification
(section Bump map) gives every site. The on-chip static drop is budgeted at 3%
of each rail at 1.25 times the peak workload, counted from the bumps, so the
drop in the package and the board comes on top of it. VDD must be up before
VDD_DEM is switched on, which the sequencer ensures as long as VDD is present
whenever ``pmic_dem_en`` can be high.

Reset order
-----------

1. Bring up VDD with ``srst_n`` and ``presetn`` low. The reset synchronizers
   hold ``pmic_dem_en`` low and every clamp closed even before sclk runs.
2. Start sclk and pclk and keep each reset low for its minimum length
   (interface document, section Resets).
3. Release the two resets in either order.
4. Write the taps and seed of all channels, then set POWER_REQ.
5. Wait for POWER_UP_DONE. The DAC pins then carry the encoded samples.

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

PMIC handshake
--------------

``pmic_dem_en`` is driven from an sclk flop and is high while the block wants
VDD_DEM on. ``pmic_dem_good`` is asynchronous and is synchronized inside the
block. The PMIC must meet these rules.

* Raise ``pmic_dem_good`` only when VDD_DEM is within its operating range.
  The block then waits its settle count (interface document, section Power
  sequencer) before it clocks the tiles.
* Lower ``pmic_dem_good`` at least 10 ns before VDD_DEM leaves its operating
  range, whatever the cause. The block closes every clamp within 5 sclk
  cycles (5.9 ns) of the fall, and the rest covers the pads, the board and
  the PMIC's own detector.
* Lower ``pmic_dem_good`` after ``pmic_dem_en`` falls. The block keeps
  ``pmic_dem_en`` low for its minimum off time and until it has seen good low,
  so a slow PMIC only lengthens the off time.
* Expect ``pmic_dem_en`` high throughout test, since ``test_mode`` forces it
  high so that scan shift never switches the rail.

DAC interface
-------------

The DAC registers launch the ``dac_en_ch*`` and ``dac_lsb_ch*`` pins on the
rising sclk edge. The DAC side, that is the board wire and the DAC's own setup
time, may take up to 470 ps before the next sclk edge at the block's pins, with
a load of 10 fF per pin. The minimum output delay is 0, so the DAC's hold
requirement at the pins must be 0 ps or less. Each channel's pins leave the die
at the foot of the channel east of its tile, on the die's south edge for the
south row of tiles and on its north edge for the north row.

While a channel is clamped (tiles off, power-up, power-down or a PMIC failure)
all its pins are low, which the DAC must treat as every element off. In scan
shift the DAC registers are on a scan chain and the pins toggle, so the DAC
must ignore them while ``test_mode`` is high.

Sample interface
----------------

The upconverter launches ``sample_ch0`` to ``sample_ch7`` on the rising sclk
edge. They may arrive up to 530 ps after that edge at the block's pins and must
not change before it (minimum input delay 0). They are timed with a driver like
the kit's BUFx2 cell. The block captures them in its input registers at the
west edge.

APB
---

The slave is APB4 at 100 MHz with 5 ns input and output delays on all APB
pins, a driver like BUFx2 on the inputs and 5 fF on the outputs. Most accesses
complete without wait states. ``irq`` is a registered level in the pclk
domain and must be synchronized by a receiver in another clock.

Test
----

The block has 18 scan chains on ``scan_in[17:0]`` and ``scan_out[17:0]``,
shifted at 10 ns on ``tclk`` with ``scan_en`` high and ``test_mode`` high. The
tester should keep ``pmic_dem_good`` high while the tile chains are shifted,
because their scan outputs are clamped to 0 while it is low.

Hand-off views
--------------

Every view is produced by make in a clean checkout and is written under
``build/dem_tile/`` for the tile and ``build/dem_top/`` for the top.

=====================  ====================  ===============================
View                   Levels                Notes
=====================  ====================  ===============================
GDS                    tile, top             the top's GDS has the tiles
                                             merged in
LEF                    tile, top             abstracts for placement
Liberty                tile, top             SS, TT and FF, from the routed
                                             layout with extracted parasitics
Netlist                tile, top             routed, with scan stitched
SPEF                   tile, top             extracted parasitics per corner
SDC                    tile, top             one set per mode (func, shift,
                                             and tiles_off at the top)
UPF                    top                   PD_TOP and PD_DEM, with the
                                             clamps named as isolation
IR maps                tile, top             static drop on VDD, VDD_DEM and
                                             VSS at the peak workload
Clamp simulation       top                   clamp behaviour with VDD_DEM
                                             off and on, and the reaction
                                             to a PMIC failure
=====================  ====================  ===============================

Tile abstract
-------------

The tile's LEF is the bounding box of its L (101 x 67.5 um with the first
estimate), with the origin at the lower left corner and the notch in the
southeast quarter in the R0 orientation. It blocks M1 to M6 over the whole
bounding box, notch included, so nothing of the top is placed or routed there,
and the notch stays free as the keep-out for the DAC channel's clock buffer.
Signal pins are on the edges given in the Kumamoto-DEM specification (section
Tile placement). The ``VDD`` and ``VSS`` pins are M6 straps over the L, and
the top connects ``VDD`` to VDD_DEM. In the top the south row of tiles is
placed in R0 and the north row in MX, so that every tile's north edge faces the
spine.
