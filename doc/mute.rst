Kumamoto-DEM channel mute
=========================

The channel mute lets software silence one DAC branch while the block runs,
for example when a carrier is switched off or the branch's power amplifier has
tripped. Without it the only way to silence a branch is to power all eight
tiles down and load them again. A set bit in the register CHAN_MUTE makes the
top feed zero samples to that channel's tile, and the tile keeps running. Zero
is the silent code of the two's-complement sample, so a muted branch sits at
mid-scale and the other seven carry on undisturbed.

The mute is an ECO of the released top of release 1.1.1, made in both speed
grades. The tiles are not touched.

Why zero and not the clamps
---------------------------

Closing a channel's clamps looks like the obvious mute, because the clamps
are already there. Their level is wrong for a running branch, though. With
its clamps closed a channel's DAC pins are all low, fifteen elements off and
LSBs 0. That is the offset-binary code 0x0000, which belongs to the sample
16'h8000, negative full scale (Kumamoto-DEM specification, section Code split).
A branch carrying a signal around mid-scale would step by half its range at
the mute, hold that level and step back at the unmute. The clamps keep the
job they were made for, which is hiding tiles without power.

CHAN_MUTE register
------------------

The register adds one row to the register map of the Kumamoto-DEM interface
document (section Register map).

==========  ===========  ======  ==========================================
Offset      Name         Access  Content
==========  ===========  ======  ==========================================
0x018       CHAN_MUTE    RW      channel mute
==========  ===========  ======  ==========================================

======  ======  ======  =====  ===============================================
Bits    Field   Access  Reset  Description
======  ======  ======  =====  ===============================================
7:0     MUTE    RW      0      bit c mutes channel c
======  ======  ======  =====  ===============================================

The reset is ``presetn``. Bits 31:8 read 0 and ignore writes. The field is
written through byte lane 0, like every other register, so a write with
``pstrb[0]`` low completes and changes nothing. A CHAN_MUTE access has no
wait state beyond those of the release, which means it waits only while the
internal pclk reset is asserted. It also completes at once while the sclk side
is in reset, because a write only loads the pclk register and starts nothing
(section Crossing to sclk).

In release 1.1.1 offset 0x018 was unmapped and ended with PSLVERR. In the
ECO'd top it reads and writes without error.

A read returns the pclk register, not the copy that acts on the samples. It
shows a write at once and says nothing of when the mute took effect, which
section Latency gives.

Muted channel
-------------

While bit c is set, the multiplexer in front of ``u_sample_reg_chC`` loads
16'h0000 in place of ``sample_chC``. Everything behind the sample register
runs as released. The tile turns the zero into offset binary 0x8000, that is
k = 8 with LSBs 0, so eight of the fifteen elements are on and the LSBs are 0.
The DEM keeps choosing which eight. Its cost filters and rotation run on, so
the enables still change from cycle to cycle while their sum stays at
mid-scale. The pins of a muted channel are those of the reference model fed
zeros, bit for bit, with the usual latency of 6 cycles (Kumamoto-DEM interface
document, section Top latency).

For example, CHAN_MUTE = 0x08 mutes channel 3. From the fifth edge after the
first zero is taken, ``dac_en_ch3`` has eight bits high at every edge and
``dac_lsb_ch3`` is 0, and the other seven channels run as before.

The mute leaves the clamps and their enables alone, and the mute and the
sequencer do not see each other. A channel that is muted at power-up is
powered up muted. The sequencer loads and starts its tile as usual and opens
the clamps onto mid-scale codes.

Unmute
------

When bit c is cleared, the sample register takes ``sample_chC`` again from one
edge on (edge Z in section Latency). No coefficient load is needed, because
the tile's bank, filter history and LFSR ran on through the mute. The history
now holds the zeros, so the pins match the reference model fed the same stream,
zeros included, bit for bit, and not a model that skipped them.

Crossing to sclk
----------------

The unit ``dem_mute`` (instance ``u_mute``) holds CHAN_MUTE as the pclk
register ``chan_mute`` and the copy that acts on the samples as the sclk
register ``mute``. The sclk side fetches the copy itself, with a four-phase
handshake that never stops:

1. sclk raises ``request``, a level.
2. pclk sees it through the two-flop synchronizer ``u_request_sync``. At the
   pclk edge where ``request_seen`` is high and ``answer`` is low, pclk copies
   ``chan_mute`` into ``held`` and raises ``answer``.
3. sclk sees the answer through ``u_answer_sync``, loads ``mute`` from
   ``held`` and drops ``request`` at the same edge.
4. pclk drops ``answer`` when it sees the request low.
5. sclk raises the next request when it sees the answer low, and the cycle
   starts again.

A write therefore never waits for sclk. It changes ``chan_mute``, and the next
copy into ``held`` takes it. When a second write comes before that copy, the
first value never reaches sclk, so the newest value wins. A value that stands
for less than one round trip may be skipped altogether.

``held`` changes only at the edge that raises the answer, and sclk loads it
more than two sclk periods later, once the answer has passed its synchronizer.
The released bound of one sclk period on every path between the two clocks
(Kumamoto-DEM integration notes, section Speed grades) keeps the copy's wires
well inside that time.

A pclk reset drops the answer at once, while sclk may still be loading the copy
on the old answer. ``held`` is therefore cleared only at a reset edge where the
answer is already low. That edge comes one pclk period (10 ns) after the
answer fell, and sclk has seen the fall within four of its periods (4.7 ns at
850 MHz), so the copy never changes under a load. The internal pclk reset lasts
at least two pclk edges, so the copy is cleared by every reset.

``u_answer_sync`` resets to 1. After ``srst_n`` the sclk side therefore holds
back its first request until an answer that pclk gave before the reset has
been withdrawn, and it never loads ``held`` on a stale answer.

The eight bits of one answer load into ``mute`` at one sclk edge. Channels
muted or unmuted by one write therefore lose or regain the same sample index.

In sign-off's terms this is held data qualified by a synchronized request and
acknowledge. The configurations dem_top_mute and dem_top_g1000_mute list
``u_mute.request`` and ``u_mute.answer`` as synchronizers and ``u_mute.held``
to ``u_mute.mute`` as qualified.

Latency
-------

We count from W, the pclk edge that completes the CHAN_MUTE write (the last
edge of its access phase, where ``chan_mute`` loads), to Z, the first sample
register edge that takes a zero, or on unmute the port's sample again. Tp is
the pclk period and Ts the sclk period.

The worst case starts with a capture at W itself, which takes the old value
because ``chan_mute`` loads at the same edge. Each synchronizer hands a change
to the logic behind it at the third edge of its clock after the change, or at
the fourth when its first stage resolves late. The steps to Z are then:

===================  =============================================  ========
Step                 Ends when                                      At most
===================  =============================================  ========
stale load           sclk loads the old copy taken at W             4 Ts
answer low           pclk drops the answer                          4 Tp
request high         sclk raises the next request                   4 Ts
new capture          pclk copies the new value into ``held``        4 Tp
load                 sclk loads ``mute``                            4 Ts
sample register      the sample register takes the zero (Z)         1 Ts
===================  =============================================  ========

The sum is 8 Tp + 13 Ts. At best, pclk already sees a request and copies the
new value at the first edge after W. sclk loads it at its third edge after
that, more than 2 Ts later, and the sample register follows one edge on. The
bound is therefore

   Tp + 3 Ts < Z - W <= 8 Tp + 13 Ts.

The simulator has no metastability, so a synchronizer always takes three
edges there and the most a bench can see is 6 Tp + 10 Ts.

=================================  ==============  ========  ========
Quantity                           Formula         850 MHz   1 GHz
=================================  ==============  ========  ========
Tp                                                 10 ns     10 ns
Ts                                                 1.176 ns  1.000 ns
Z - W, lower bound (exclusive)     Tp + 3 Ts       13.5 ns   13.0 ns
Z - W, upper bound                 8 Tp + 13 Ts    95.3 ns   93.0 ns
Z - W, most in simulation          6 Tp + 10 Ts    71.8 ns   70.0 ns
=================================  ==============  ========  ========

The top testbench checks every mute and unmute against the window from the
lower to the upper bound. The DAC pins follow Z by five sclk edges, as for any
sample.

Resets and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Case
     - CHAN_MUTE
     - Copy on sclk
   * - ``srst_n`` alone
     - keeps its value
     - 0xff, every channel muted, from the reset until the first answer
       after it
   * - ``presetn`` alone
     - reads 0
     - holds the last value fetched before the reset, then follows the 0
       within the latency bound counted from the release of the internal
       pclk reset (not visible at the pins, because ``presetn`` also clears
       POWER_REQ and the clamps close first)
   * - both resets
     - reads 0
     - 0xff, then 0 once the first answer arrives
   * - power-down, power-up, PMIC failure
     - keeps its value
     - keeps its value

After ``srst_n`` the first answer arrives within the latency bound of the
release, and that is far inside the sequencer's off time of 2.4 us (2048 sclk
cycles at 850 MHz, 2400 at 1 GHz). No clamp can therefore open before the copy
holds CHAN_MUTE.

The mute registers are in PD_TOP with the rest of the top's logic, so with the
tiles powered down the DAC pins are clamped as released and no output or
always-on flop is unknown.

In ``test_mode`` the clamps behave as released. Each follows its scanned
``clamp_open`` flop, gated by the raw ``pmic_dem_good`` (Kumamoto-DEM
interface document, section Test mode). The mute flops are scan flops on the
top's chain of their own clock, the 11 sclk flops at the end of chain 16 and
the 19 pclk flops at the end of chain 17. The forcing acts in every mode and on
the sample path only, so in capture a scanned mute bit zeroes its channel's
sample register input and nothing else.

The ECO
-------

Sources
~~~~~~~

The released design's RTL, benches, constraints and flow scripts stay as they
are. The RTL and bench changes are patches in ``eco/``, which make applies to
copies in ``build/eco`` (``make eco-sources``), and the design descriptions
of the ECO'd tops read those copies. The start database of each grade is its
released final top, which make rebuilds from the released sources. The tiles
and their views are not rebuilt.

The patched RTL is synthesized by the same script as the released top and is
the reference for equivalence. It is not laid out.

ECO stage
~~~~~~~~~

The stage is ``flow/dem_top/mute.tcl`` (``make eco-mute``). Its patch logic,
``flow/dem_top/mute_patch.v``, is synthesized alone by the project's synthesis
script and contains:

* ``dem_mute`` as it stands in the patched RTL
* the two reset multiplexers of ``dem_reset_sync``, repeated because the
  released netlist has no named net for either internal reset
* the CHAN_MUTE decode
* an OR into the D logic of ``u_apb.read_data[7:0]`` and the clearing of
  ``pslverr``'s, since the released slave reads 0x018 as 0 with PSLVERR set
* 128 forcing AND gates, one per sample bit.

The stage then works on the start database as follows.

1. Every start cell is locked and the patch cells are placed. A forcing gate
   goes beside the cell whose input it takes over, the sample register or the
   first hold buffer in front of it, so the released hold buffers stay between
   the gate and the register. Every other new cell goes into the ``samples``
   region at the west end of the spine, where the two halves of the crossing
   meet.
2. The flops become scan flops at the ends of chains 16 and 17. The sclk flops
   join the nearest sample register's clock net, and the pclk flops get a
   clock buffer of their own. Each group takes the scan enable through a
   buffer of its own, so the released scan-enable tree keeps its loads.
3. Fill and decap under the new cells are taken out. Sign-off's frozen check
   does not count fill and decap, and the stage log reports how many went.
4. Changed and new nets are routed incrementally.
5. Repair works on the new paths only, with every start cell held, so it can
   only add buffers and size new cells.
6. Fill goes back in where no new cell stands. ``make gds-mute`` then merges
   the GDS with the tiles'.

Every new instance carries the prefix ``u_mute.``.

.. figure:: images/mute/dem_top_mute_west.png

   West end of the 850 MHz top after the ECO, 60 x 110 um around the spine,
   with the new cells in red, the released cells in grey and the tiles in
   blue. The pictures of both grades (``images/mute/`` and
   ``images/mute_g1000/``) are drawn from the final DEF by ``make
   mute-doc-images`` (``scripts/mute_picture.py``).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - start cells moved, removed or resized (``cells_moved``,
       ``cells_removed``, ``cells_resized``)
     - 0 each
   * - ports, pins, pin order and outline
     - unchanged
   * - cells added
     - at most 450
   * - nets rerouted
     - at most 800
   * - latency Z - W
     - Tp + 3 Ts < Z - W <= 8 Tp + 13 Ts

These become goals of the sign-off configurations dem_top_mute and
dem_top_g1000_mute.

The cell limit comes from three parts. The patch synthesizes to 239 cells in
both grades, and the stage adds the pclk clock buffer and two scan-enable
buffers, which makes 242. About ten nets run about 110 um between
the APB registers near x = 130 um and the patch at the west end, and each may
need up to four repeaters, 40 in all. In shift both domains run on tclk, and
the ten paths of the crossing (``held`` to ``mute`` for eight bits, and
``answer`` and ``request`` into their synchronizers) become ordinary paths
whose capture clock arrives up to 230 ps after the launch clock. Each needs
about ten hold buffers, about 100 in all. That makes about 385 cells, and the
limit of 450 leaves a sixth on top for what the estimate misses.

For the nets, each of the 128 sample nets is split in two at its forcing gate,
which gives 256. The patch has about 100 nets of its own, and the clock,
scan-enable and chain nets add a few tens. The ten long APB nets with their
repeaters come to about 50, and the hold buffers bring about 100 more. That is
about 550, well under 800.

Measured
~~~~~~~~

The figures come from the ECO stage of each grade (``make eco-mute`` and
``make GRADE=g1000 eco-mute``), from its synthesis log and its own timing on
extracted wires, setup at SS and hold at FF, on the tops of release 1.3.1.
Release 1.2's ECO on the earlier tops gave 357 and 389 cells added, +36.7 and
+29.9 ps of setup. Sign-off's own counts are in the README and the run
records.

==================================  ===================  ===================
Figure                              850 MHz              1 GHz
==================================  ===================  ===================
patch cells, synthesized            239                  239
cells added, patch and repair       369                  386
fill and decap removed              366                  350
worst setup slack, ECO stage        +125.3 ps            +4.2 ps
worst hold slack, ECO stage         +11.8 ps             +11.1 ps
sign-off                            see the run record   see the run record
==================================  ===================  ===================

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Check
     - What it covers
     - Run by
   * - top testbench, run ``mute``, on the patched RTL
     - muted pins against the model fed zeros, unmute bit for bit, every
       event against the latency window, ``srst_n`` pulsed at many phases
       against pclk, writes with ``srst_n`` held low
     - the bench's runs in sign-off
   * - top testbench, its other runs on the patched RTL
     - the released behaviour, ``scanpath`` included
     - the bench's runs in sign-off
   * - netlist benches with channels muted
     - four-state reset, clamp and power-off simulations, power intent,
       clamp structure and the scan shift through all 18 chains, on the
       ECO'd final netlists
     - ``make mute-checks`` and ``make mute-checks-bad``
   * - equivalence
     - the ECO'd final netlist against the patched RTL, and the released
       final netlist against the same RTL, which must differ
     - ``make equiv-final-mute`` and ``make equiv-final-mute-bad``
   * - sign-off
     - configurations dem_top_mute and dem_top_g1000_mute
     - ``make signoff-mute`` and ``make GRADE=g1000 signoff-mute``

Each target runs for the 1 GHz grade with ``GRADE=g1000``. The results come
later, in the run record.
