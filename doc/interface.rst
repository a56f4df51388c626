Kumamoto-DEM interface
======================

The encoder is seen at two levels. The tile, ``dem_tile``, serves one DAC
channel and is placed eight times. The top, ``dem_top``, holds the APB
registers, the coefficient store, the power sequencer, the port registers and
the clamps around the eight tiles. This document gives what each level shows at
its ports, cycle by cycle, and the bit-exact function of the tile is given in
the Kumamoto-DEM specification (section Tile function).

We write "edge t" for the rising edge t of the named clock at which an input is
sampled or a register is loaded, and "after edge t" for the value a register
holds in the cycle that follows it. Signals are active high except the
resets, which are active low.

Tile
----

Tile ports
~~~~~~~~~~

All tile inputs are sampled on the rising edge of ``sclk``, and the outputs
come straight from registers.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Description
   * - ``sclk``
     - in
     - 1
     - Sample clock, gated by the top. In scan shift it carries ``tclk``.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset of the whole tile.
   * - ``sample``
     - in
     - 16
     - Two's-complement sample, taken at each edge while the tile runs.
   * - ``coef_we``
     - in
     - 1
     - Shadow-bank write strobe, one word per edge.
   * - ``coef_addr``
     - in
     - 4
     - Shadow word address (table below).
   * - ``coef_data``
     - in
     - 16
     - Write data.
   * - ``coef_swap``
     - in
     - 1
     - One-cycle pulse that copies the shadow bank into the active bank.
   * - ``test_mode``
     - in
     - 1
     - Test mode. The tile logic does not use it.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and test enable of the clock gates.
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs. They read 0 until the chains are stitched in the
       layout.
   * - ``element_en``
     - out
     - 15
     - Unary element enables, bit i for element i.
   * - ``lsb``
     - out
     - 12
     - Binary LSBs of the same sample as ``element_en``.

The filter length is the parameter ``TAPS`` (default 10, legal 8 to 14). The
top uses the default and never overrides it.

Load port
~~~~~~~~~

A write is made by asserting ``coef_we`` for one edge with the address and data.
The shadow word is written at that edge, and the shadow bank cannot be read
back.

=============  =============================  =============================
``coef_addr``  Shadow word                    Bits used
=============  =============================  =============================
0 .. TAPS-1    h_1 .. h_TAPS                  ``coef_data[11:0]``, two's
                                              complement
15             LFSR seed                      ``coef_data[15:0]``
others         none, the write is ignored
=============  =============================  =============================

Bits of ``coef_data`` outside the used field are ignored.

Swap
~~~~

``coef_swap`` asserted at edge s copies the whole shadow bank, as it was before
edge s, into the active bank at edge s, and loads the LFSR with the shadow seed
at the same edge. A seed of 0 is loaded as 16'hACE1. The first decision that
uses the new taps and seed is the one registered at edge s+3, which belongs to
the sample taken at edge s+1. Its element enables appear after edge s+4. The
filter history is kept across the swap, so the outputs have no gap.

Each swap reloads the LFSR. Two swaps without a write between them therefore
start the tie-break sequence again from the same seed.

A write and a swap at the same edge s are both taken. The active bank gets the
shadow contents from before edge s, without that write, and the written word
stays in the shadow bank for the next swap.

Reset and idle
~~~~~~~~~~~~~~

When ``rst_n`` is low at an edge, all registers of the tile clear at that
edge. Both banks clear (taps 0, seed field 16'hACE1), the history is set to
all v = 0 and all k = 0, and ``element_en`` and ``lsb`` are low after that edge.
A write or a swap at an edge with ``rst_n`` low is ignored. The minimum length
of ``rst_n`` is one edge, and the top holds it for 16.

After reset the tile is idle. Its datapath stays clear, ``sample`` is not
taken and the outputs stay low, while writes to the shadow bank are accepted.
The first swap, at edge s, starts the tile. The sample at edge s+1 is the first
one taken, its decision is registered at edge s+3 with the new bank, and its
enables appear after edge s+4. A write and a swap at the first edge after reset
are both accepted.

The example below loads a bank of ten taps straight after reset and starts the
tile.

==========  =======  ===========  =============  ============  ==========================================
Edge        rst_n    coef_we      coef_addr      coef_swap     Result after the edge
==========  =======  ===========  =============  ============  ==========================================
r           0        any          any            any           tile cleared, write and swap ignored
r+1         1        1            0              0             shadow h_1 written
r+2..r+10   1        1            1 .. 9         0             shadow h_2 .. h_10 written
r+11        1        1            15             0             shadow seed written
r+12 = s    1        0            any            1             active bank and LFSR loaded
s+1         1        0            any            0             sample x0 taken into S0
s+3         1        0            any            0             decision for x0 registered
s+4         1        0            any            0             ``element_en`` and ``lsb`` of x0
==========  =======  ===========  =============  ============  ==========================================

Outputs and latency
~~~~~~~~~~~~~~~~~~~

A sample taken at edge t drives ``element_en`` and ``lsb`` after edge t+3, a
latency of 4 cycles counting the edge that takes it. The LSBs on ``lsb`` always
belong to the same sample as the code k on ``element_en``. Exactly k of the
fifteen enables are high.

Top
---

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``sclk``
     - in
     - 1
     -
     - Sample clock, 850 MHz.
   * - ``srst_n``
     - in
     - 1
     - sclk
     - Reset of the sclk domain. Asserted asynchronously, released
       synchronously.
   * - ``sample_ch0`` .. ``sample_ch7``
     - in
     - 16 each
     - sclk
     - Two's-complement samples, one per edge per channel.
   * - ``dac_en_ch0`` .. ``dac_en_ch7``
     - out
     - 15 each
     - sclk
     - Element enables to the DAC, from the DAC registers.
   * - ``dac_lsb_ch0`` .. ``dac_lsb_ch7``
     - out
     - 12 each
     - sclk
     - Binary LSBs to the DAC, from the DAC registers.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``sclk``.
   * - ``presetn``
     - in
     - 1
     - pclk
     - Reset of the pclk domain. Asserted asynchronously, released
       synchronously.
   * - ``paddr``
     - in
     - 12
     - pclk
     - APB byte address. Bits 1:0 are ignored.
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB control.
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data.
   * - ``pstrb``
     - in
     - 4
     - pclk
     - APB write byte strobes.
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data.
   * - ``pready``, ``pslverr``
     - out
     - 1 each
     - pclk
     - APB transfer end and error.
   * - ``irq``
     - out
     - 1
     - pclk
     - Interrupt, a registered level.
   * - ``pmic_dem_en``
     - out
     - 1
     - sclk
     - Asks the PMIC to switch VDD_DEM on.
   * - ``pmic_dem_good``
     - in
     - 1
     - none
     - VDD_DEM in range, from the PMIC. Asynchronous.
   * - ``tclk``
     - in
     - 1
     -
     - Test clock, 100 MHz.
   * - ``test_mode``
     - in
     - 1
     - none
     - Test mode, static during test.
   * - ``scan_en``
     - in
     - 1
     - tclk
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 18
     - tclk
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 18
     - tclk
     - Scan chain outputs (section Test mode).

Top latency
~~~~~~~~~~~

A sample taken by the top's input register at edge t drives the ``dac_*`` pins
of its channel after edge t+5. That is 6 cycles counting the capturing edge,
the same in every channel, made of one cycle in the input register, four in
the tile and one in the DAC register after the clamps. While a channel is
clamped its DAC pins are low.

Resets
~~~~~~

Both top resets pass through a two-stage reset synchronizer in their clock.
The internal reset is asserted as soon as the port falls and released at the
second edge of that clock after the port rises. The functional flops have
synchronous resets, so the clock must run for the reset to take effect. In
``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - Reset
     - Minimum length
     - What it clears
     - Effect on the other domain
   * - ``srst_n``
     - 4 sclk cycles, with ``sclk`` running
     - Sequencer, loader, sclk halves of the crossings, sample and DAC
       registers, clamp enables. While it is low ``pmic_dem_en`` is low and
       every clamp is closed by gates, the tiles are held in reset and their
       clocks are off.
     - The pclk registers and the store keep their values. The loader's
       request falls, so a grant ends and a store write that waited for it
       completes. STATUS reads the sclk reset values. With POWER_REQ still 1
       the sequencer powers the tiles up again once the off time has been
       counted.
   * - ``presetn``
     - 4 pclk cycles, with ``pclk`` running
     - APB slave, all registers, the coefficient store and the pclk halves of
       the crossings.
     - POWER_REQ reads 0, so the sequencer powers the tiles down by its normal
       order. A grant ends, and a load in progress is abandoned without a
       swap. The sclk side keeps running.
   * - ``rst_n`` (tile)
     - 1 sclk edge
     - The whole tile.
     - Driven by the sequencer only.

When both resets are low together, each domain clears as given above, and
they may be released in either order. The tiles then stay off, because
POWER_REQ reads 0.

The reset assertion is asynchronous to the clock, so the first edge after it
can reach some flops too late. The second edge clears all of them, and four
cycles leave margin over that.

The length of ``presetn`` also covers the exchange with the loader. The
internal pclk reset lasts at least 5 pclk cycles (50 ns). During it the sclk
side sees the pclk reset state through a two-stage synchronizer, withdraws any
request and clears its busy flag within 4 sclk cycles (4.7 ns). The pclk side's
copy of that busy flag resets to busy, so after the reset it neither grants nor
accepts a store write until it has seen busy low. The exchange therefore ends
well inside the reset, and neither side waits for the other afterwards. If
``sclk`` is stopped with the loader busy, store writes wait until it runs.

No port accepts a transfer while the logic behind it is in reset:

* APB. PREADY is low while the internal pclk reset is asserted, and a
  transfer that ``presetn`` interrupts has no effect. An access started in the
  first cycle after ``presetn`` rises waits and then completes normally, a
  store write within 8 pclk cycles when ``sclk`` is running.
* Tile load port. Writes and swaps are ignored while ``rst_n`` is low.
* Samples. The input registers hold 0 while the sclk reset is asserted, and the
  tiles are clamped and in reset.

APB
~~~

The slave follows APB4 with a 12-bit byte address and 32-bit words. A transfer
ends at the first edge of its access phase with PREADY high. Accesses complete
without wait states except in these cases:

* the internal pclk reset is asserted (any access)
* a store write (COEF) to a channel whose store is granted to the loader waits
  until the grant ends
* after a pclk reset, store writes wait until the sclk side is seen idle.

Reads never wait except during reset. PSTRB selects the written byte lanes of
all registers, and reads ignore it. An unmapped address ends with PSLVERR high
and PRDATA 0, and a write to it has no effect. Writes to STATUS are ignored
without an error. Bits not listed read 0 and ignore writes.

Register map
~~~~~~~~~~~~

==================  ===========  ==========  ======================================
Offset              Name         Access      Content
==================  ===========  ==========  ======================================
0x000               CTRL         RW          power request
0x004               STATUS       RO          sequencer and channel status
0x008               IRQ_STATUS   RW1C        interrupt events
0x00C               IRQ_ENABLE   RW          interrupt enables
0x010               LOAD         W1S         reload request, reads the pending mask
0x014               ABANDONED    RW1C        channels whose last load was abandoned
0x100 + 0x40c + 4a  COEF c,a     RW          channel c (0..7), word a
==================  ===========  ==========  ======================================

All other offsets are unmapped, and so are the COEF words a = TAPS .. 14 of
each channel (a = 10 .. 14 at the default filter length).

CTRL
^^^^

======  ==========  ======  =====  ===============================================
Bits    Field       Access  Reset  Description
======  ==========  ======  =====  ===============================================
0       POWER_REQ   RW      0      1 powers the tiles up and keeps them on, 0
                                   powers them down
======  ==========  ======  =====  ===============================================

STATUS
^^^^^^

The sclk fields cross to pclk by a handshake, so STATE always reads a code of
the sequencer table. The sclk fields of STATUS, and the events that set bits of
IRQ_STATUS and ABANDONED, travel in the same word and show at most 9 pclk
cycles after the sequencer step or load result. States shorter than that may
not be seen at all. A load result is recorded once the grant has ended, so an
abandoned load that held the grant shows about 3 pclk cycles later still.

=======  ==========  ======  =====  ===============================================
Bits     Field       Access  Reset  Description
=======  ==========  ======  =====  ===============================================
3:0      STATE       RO      0      sequencer state code
4        TILES_ON    RO      0      the sequencer is in ON (the clamps open
                                    one edge later)
5        PMIC_GOOD   RO      0      ``pmic_dem_good`` through a two-stage
                                    synchronizer in pclk
6        FAULT       RO      0      PMIC failure lock-out, or an abandoned
                                    power-up load waiting in LOAD_HOLD
15:8     LOAD_BUSY   RO      0      bit c is high while the loader works on
                                    channel c, from its request to its result
23:16    LOADED      RO      0      bit c is high when tile c has an active bank
                                    from a swap since its last reset
=======  ==========  ======  =====  ===============================================

IRQ_STATUS and IRQ_ENABLE
^^^^^^^^^^^^^^^^^^^^^^^^^

IRQ_STATUS bits are set by events and cleared by writing 1. An event at the
same edge as a write that clears its bit leaves the bit set. IRQ_ENABLE is RW
with the same layout and resets to 0. ``irq`` is high when some bit is set in both
IRQ_STATUS and IRQ_ENABLE. It is registered, so it follows a change one pclk
cycle later.
Events are generated in sclk and cross to pclk. An event that happens while
the pclk side is in reset is lost. One that happens within 3 sclk cycles after
that reset ends, or has not yet shown in IRQ_STATUS or ABANDONED when
``srst_n`` falls, may be lost.

=====  ===============  =====  ==============================================
Bit    Field            Reset  Set when
=====  ===============  =====  ==============================================
0      PMIC_FAIL        0      the sequencer detects a PMIC failure
1      LOAD_ABANDONED   0      any load ends abandoned
2      POWER_UP_DONE    0      the sequencer enters ON
3      POWER_DOWN_DONE  0      the sequencer goes from OFF_WAIT to OFF
4      LOAD_DONE        0      any load ends with a swap, power-up loads
                               included
=====  ===============  =====  ==============================================

LOAD
^^^^

======  =======  ==========  =====  ===============================================
Bits    Field    Access      Reset  Description
======  =======  ==========  =====  ===============================================
7:0     PENDING  W1S, read   0      writing 1 to bit c asks for a reload and swap
                                    of channel c, and reads show the requests not
                                    yet granted
======  =======  ==========  =====  ===============================================

A LOAD write takes effect only while the sequencer accepts loads, that is in
LOAD, LATENCY or ON. In other states it completes with no effect,
because the next power-up loads all channels anyway. A pending bit clears when
its channel is granted to the loader, since that copy contains all store writes
that completed before it. All pending bits clear when the sequencer stops
accepting loads. The loader takes pending channels lowest first in LATENCY and ON. In LOAD it
makes only the sequencer's own loads of channels 0 to 7, and a channel made
pending then waits for LATENCY.

ABANDONED
^^^^^^^^^

======  =========  ======  =====  ===============================================
Bits    Field      Access  Reset  Description
======  =========  ======  =====  ===============================================
7:0     CHANNEL    RW1C    0      bit c is set when a load of channel c ends
                                  abandoned, and cleared by writing 1 or by a
                                  later load of channel c that ends with a swap
======  =========  ======  =====  ===============================================

An abandoned result and a write that clears the same bit at one edge leave it
set.

COEF c,a
^^^^^^^^

=======  ======  ======  ======  ==============================================
a        Bits    Field   Reset   Description
=======  ======  ======  ======  ==============================================
0..L-1   11:0    H       0       tap h_{a+1}, two's complement, read back
                                 without sign extension
15       15:0    SEED    0xACE1  LFSR seed. A seed of 0 is stored and read back
                                 as 0, and the tile loads 16'hACE1 instead.
=======  ======  ======  ======  ==============================================

Here L is the filter length ``TAPS``. The store is the always-on copy of the
channel's bank, and it reaches the tile only through a load. At the default
L = 10 a channel has ten tap words (a = 0 .. 9) and the seed word, which is
12 x 10 + 16 = 136 bits, so the store holds 8 x 136 = 1,088 bits.

Loads
~~~~~

A load copies one channel's store into its tile's shadow bank and swaps it in.
Loads are started by the sequencer during power-up and by LOAD writes, and both
kinds take the channel's store by request and grant:

1. The loader raises its request for channel c and its busy flag (LOAD_BUSY
   bit c).
2. The pclk side grants channel c in a pclk cycle with no access phase in
   progress, so a store write is never split by a grant. From then on store
   writes to channel c wait with PREADY low.
3. Once the loader sees the grant through its synchronizer, it writes the words
   a = 0 .. TAPS-1 and then the seed to the tile, one word per sclk edge.
4. The loader waits 3 sclk cycles, which is one full synchronizer delay. It
   issues ``coef_swap`` only if it still sees the grant and does not see the
   pclk side in reset. Otherwise it abandons the load with no swap, and the
   tile keeps its previous active bank.
5. The loader drops its request, the pclk side drops the grant, the result is
   recorded and busy falls.

The tile's active bank is therefore always a whole bank, either the old one or
the new one. A partly written shadow bank cannot reach it, because each load
rewrites all words before it swaps. A load that is abandoned sets its bit in
ABANDONED and the LOAD_ABANDONED event. It is not retried automatically.

Power sequencer
~~~~~~~~~~~~~~~

The sequencer runs on ``sclk`` and controls ``pmic_dem_en``, the tile clock
enables, the tile resets and the clamp enables. Its reset state is OFF_WAIT,
so after each ``srst_n`` the PMIC stays off until the off time has been
counted in full and ``pmic_dem_good`` is seen low.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 8 8 8 48

   * - Code
     - State
     - pmic_dem_en
     - Tile clocks
     - Tile rst_n
     - Clamps
     - Leaves
   * - 0
     - OFF_WAIT
     - low
     - off
     - low
     - closed
     - to OFF once OFF_CYCLES have been counted from entry and the synchronized
       good is low
   * - 1
     - OFF
     - low
     - off
     - low
     - closed
     - to PMIC_ON when POWER_REQ is 1, the fault lock is clear and the
       synchronized good is low
   * - 2
     - PMIC_ON
     - high
     - off
     - low
     - closed
     - to SETTLE when the synchronized good is high
   * - 3
     - SETTLE
     - high
     - off
     - low
     - closed
     - to TILE_RESET after SETTLE_CYCLES
   * - 4
     - TILE_RESET
     - high
     - on
     - low
     - closed
     - to LOAD after TILE_RESET_CYCLES
   * - 5
     - LOAD
     - high
     - on
     - high
     - closed
     - after loading channels 0 to 7 in turn, to LATENCY if all were done, or
       to LOAD_HOLD if any was abandoned
   * - 6
     - LOAD_HOLD
     - high
     - on
     - high
     - closed
     - to POWER_DOWN once POWER_REQ is seen at 0, or to OFF_WAIT on a PMIC
       failure
   * - 7
     - LATENCY
     - high
     - on
     - high
     - closed
     - to ON after LATENCY_CYCLES
   * - 8
     - ON
     - high
     - on
     - high
     - open
     - only by power-down or PMIC failure
   * - 9
     - POWER_DOWN
     - high
     - on
     - low
     - closed
     - to OFF_WAIT after TILE_RESET_CYCLES, lowering ``pmic_dem_en`` and
       stopping the tile clocks

When several causes meet at one edge, a PMIC failure comes first, then
POWER_REQ at 0, then a load result.

Every cause that can abandon a power-up load also ends the power-up. A PMIC
failure or POWER_REQ at 0 takes the sequencer out of LOAD directly. A
``presetn`` is seen by the loader first, through the synchronized pclk reset
state, and the cleared POWER_REQ follows within 20 sclk cycles of the fall of
``presetn`` (two pclk edges and the synchronizer). The sequencer therefore waits in LOAD_HOLD for at most those
few cycles and then goes to POWER_DOWN, so the clamps never open. LOAD_HOLD
has no other exit and takes no LOAD request. To recover, software rewrites
the store and sets POWER_REQ again, which runs a full power-up.

Codes 10 to 15 are not used. Each output in the table is a register loaded
from the state, so it changes one edge after the state does. The clamps, for
example, open one edge after the sequencer enters ON and close one edge after
it leaves. LOADED bits clear whenever the tile resets are
asserted. FAULT is set on entry to LOAD_HOLD and cleared when it is left.

The counts are parameters of the sequencer. They are short enough for
simulation and long enough for a real PMIC.

=================  =====  ========  ==========================================
Parameter          Value  Time      Use
=================  =====  ========  ==========================================
OFF_CYCLES         2048   2.4 us    minimum off time, counted in OFF_WAIT
SETTLE_CYCLES      512    0.6 us    VDD_DEM settling after good is seen
TILE_RESET_CYCLES  16     19 ns     tile reset with clocks on, at power-up
                                    and power-down
LATENCY_CYCLES     8      9.4 ns    pipeline fill before the clamps open
=================  =====  ========  ==========================================

For example, after ``srst_n`` rises with ``sclk`` running, POWER_REQ at 1, the
fault lock clear and ``pmic_dem_good`` low, ``pmic_dem_en`` rises at sclk edge
2 + OFF_CYCLES + 2 (edge 2052), counting the first sclk edge after ``srst_n``
rises as edge 1. The internal reset is released at edge 2, the sequencer enters
OFF at edge 2 + OFF_CYCLES and PMIC_ON one edge later, and the enable register
follows one edge after that.

POWER_REQ reaches the sequencer through a two-stage synchronizer. Each value
stays for at least two pclk cycles, so the sequencer sees each change. The
table gives the outcome of a change in each state.

==============================================  ===========================================  ===========================================
State                                           POWER_REQ falls                              POWER_REQ rises
==============================================  ===========================================  ===========================================
OFF_WAIT                                        clears the fault lock                        taken once OFF is reached
OFF                                             clears the fault lock                        to PMIC_ON (conditions above)
PMIC_ON, SETTLE                                 to OFF_WAIT at once, the tiles never         no effect
                                                having been clocked
TILE_RESET, LOAD, LOAD_HOLD, LATENCY, ON        to POWER_DOWN, a load in progress is         no effect
                                                abandoned
POWER_DOWN                                      clears the fault lock                        taken once OFF is reached, after the full
                                                                                             off time
==============================================  ===========================================  ===========================================

A power-down followed at once by a power-up therefore always passes through
OFF_WAIT, where the sequencer waits for ``pmic_dem_good`` to fall and for the
whole off time.

PMIC failure
~~~~~~~~~~~~

A fall of the synchronized ``pmic_dem_good`` after ``pmic_dem_en`` rose and
good was seen is a PMIC failure. The sequencer then goes to OFF_WAIT at once.
At that step it closes the clamps, asserts the tile resets, stops the tile
clocks, ends any grant (the load is abandoned) and lowers ``pmic_dem_en``. It
raises PMIC_FAIL and FAULT and sets the fault lock. The lock keeps the
sequencer in OFF, and it clears together with FAULT at the first sclk edge at
which the synchronized POWER_REQ is 0, in any state. A failure at an edge
where POWER_REQ is seen 0 sets the lock and FAULT for one sclk cycle. Software
must therefore write POWER_REQ = 0 and then 1 to power up again.

===========================================  ==================================================
State when good falls                        Outcome
===========================================  ==================================================
OFF_WAIT                                     expected, the state waits for it
OFF                                          none, good low is needed to leave
PMIC_ON                                      none, good has not been seen high yet, so the
                                             sequencer keeps waiting
SETTLE, TILE_RESET, LOAD, LOAD_HOLD,         PMIC failure
LATENCY, ON, POWER_DOWN
===========================================  ==================================================

The clamps are closed by the fourth sclk edge after the fall (two synchronizer
stages, the state register and the clamp-enable register), or by the fifth when
the first stage resolves late. That is 5.9 ns at most, and the warning time
that this asks of the PMIC is given in the Kumamoto-DEM integration notes. A
PMIC that does not raise good leaves the sequencer in PMIC_ON until POWER_REQ is
cleared.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Store write to channel c while channel c is granted
     - Waits with PREADY low until the grant ends, then completes. It reaches
       the tile with the next load of c.
   * - Store write in progress when a grant for the same channel is due
     - The write completes first and is part of the copy.
   * - Store read while its channel is granted
     - Completes at once.
   * - Tile write and swap at one edge
     - The swap takes the shadow bank without the write, and the write stays
       in the shadow bank.
   * - Tile swap or write with ``rst_n`` low
     - Ignored.
   * - LOAD of channel c before c is granted
     - Served by the load already requested.
   * - LOAD of channel c while a load of c is in progress
     - Pending again, so a second load follows.
   * - LOAD while loads are not accepted (tiles off, early power-up,
       power-down)
     - Completes with no effect.
   * - ``presetn`` during a load, in any cycle
     - Before the swap the load is abandoned and the tile keeps its old bank.
       After the swap the new bank stays. Neither result is reported, because
       the pclk registers are in reset. During power-up the sequencer then
       powers down, since POWER_REQ reads 0.
   * - ``srst_n`` during a load
     - The loader is cleared and the load is not reported. The tiles are reset
       and clamped, and LOADED reads 0.
   * - APB access while the sclk side is in reset
     - Completes normally. STATUS reads the sclk reset values, store writes
       complete once any grant has ended, and LOAD has no effect.
   * - APB access while the pclk side is in reset
     - Not accepted, PREADY is low.
   * - ``pmic_dem_good`` falling
     - Table in section PMIC failure.
   * - POWER_REQ changed during a sequence
     - Table in section Power sequencer.
   * - LFSR seed of 0
     - Stored and read back as 0, loaded into the tile LFSR as 16'hACE1.
   * - Event and clearing write on one bit at one edge (IRQ_STATUS,
       ABANDONED)
     - The bit stays set.

Test mode
~~~~~~~~~

``test_mode`` is held static during test. It changes the top as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Functional
     - ``test_mode`` high
   * - Clock of both domains
     - ``sclk`` and ``pclk``
     - ``tclk``, through the clock muxes
   * - Reset synchronizers
     - in use
     - bypassed, the resets follow the ports
   * - ``pmic_dem_en``
     - sequencer flop, forced low while the sclk reset is asserted
     - forced high, even with ``srst_n`` low
   * - DAC clamps
     - clamp-enable flops, forced closed while the sclk reset is asserted
     - clamp-enable flops, gated by the raw ``pmic_dem_good``
   * - Tile scan-out clamps
     - closed
     - open while the raw ``pmic_dem_good`` is high
   * - Clock gates
     - functional enable
     - also enabled by ``scan_en``

Capture patterns can therefore test each connection from the tiles to the DAC
registers with the clamps open and closed, and shifting does not switch the
rail. The DAC registers are scan flops, so the DAC pins toggle during shift.

======  ===========================================================
Chain   Content
======  ===========================================================
2t      tile t, its ``scan_in[0]`` to ``scan_out[0]`` (t = 0 .. 7)
2t+1    tile t, its ``scan_in[1]`` to ``scan_out[1]``
16      top flops of the sclk domain, the DAC registers included
17      top flops of the pclk domain
======  ===========================================================

The tile chains reach ``scan_out`` through their clamps. Chains 16 and 17 read
0 until they are stitched in the layout. The reset synchronizers are the only
flops outside the chains.
