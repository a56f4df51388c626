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

The closing time (``FIGURE clamp_close_cycles``) is the sclk edge after the fall of
``pmic_dem_good`` at which the clamp enables are low. The DAC pins read 0 one edge later,
after the DAC register, and the bench counts the edges to that point at the ports. It fails
above 4 edges, the bound in the interface specification. The fifth edge that a late
synchronizer stage can add is not simulated.

Results
~~~~~~~

The figures below are from ``make check-slvt check-xprop check-clamps`` on the
build of the commit that added these checks (tile final DEF, top placed DEF).

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Figure
     - Limit
     - Result
   * - SLVT share, tile
     - final DEF
     - 11.33%
     - 28%
     - pass
   * - SLVT share, top's own cells
     - placed DEF
     - 0.33%
     - 28%
     - pass
   * - SLVT share, whole design
     - top and 8 tiles
     - 10.82%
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

The patched files are written to the build folder and the rest of the RTL is used as it
stands. The simulations cover the RTL only, not the final netlists.
