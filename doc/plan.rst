Kumamoto-DEM specification
==========================

Kumamoto-DEM is the spectral-shaping dynamic element matching (DEM) encoder of
an eight-channel base-station transmit DAC. It is built in ASAP7 for an 850 MHz
sample clock. Each channel is served by one hardened tile, ``dem_tile``, and
the eight tiles (``u_tile0`` to ``u_tile7``) sit under an always-on top,
``dem_top``. Every cycle a tile takes a 16-bit sample and drives fifteen unary
element enables and twelve binary LSBs, so the block moves 8 x 850 MS/s =
6.8 GS/s. The design has about 220,000 instances and no macros.

The ports, registers and cycle timing at both levels are given in the
Kumamoto-DEM interface document. This document explains how the design works
and how its sizes were chosen.

Tile function
-------------

Code split
~~~~~~~~~~

A sample is turned into offset binary by inverting its sign bit, u = sample ^
16'h8000. The upper four bits give the code k = u[15:12], which is the number of
unary elements that are turned on, and the lower twelve bits are the LSBs. Each
unary element weighs 4096 LSBs, so k x 4096 + u[11:0] spans the full 16-bit
range.

==========  ======  ==  =====
sample      u       k   LSBs
==========  ======  ==  =====
16'h8000    0x0000  0   0x000
16'hF123    0x7123  7   0x123
16'h0000    0x8000  8   0x000
16'h7FFF    0xFFFF  15  0xFFF
==========  ======  ==  =====

Cost
~~~~

Let v_i[n] be 1 when element i (0 to 14) is on in decision n. The usage error
of element i is e_i[n] = 15 v_i[n] - k[n], which is how much more than its fair
share the element was used. The cost of element i for the next decision is an
FIR sum of its usage error,

   c_i[n+1] = sum over j = 1..L of h_j e_i[n+1-j],

with L the filter length (``TAPS``). The coefficients h_1 to h_L are 12-bit two's
complement and are shared by all fifteen filters. Software chooses them so that
the error spectrum has notches at up to four carrier bands. The selector turns
on the k[n+1] elements with the lowest cost. After reset the history is all
v = 0 and all k = 0, so all e start at 0.

Order and tie-break
~~~~~~~~~~~~~~~~~~~

Element i comes before element j when c_i < c_j, or when c_i = c_j and
p_i < p_j, where p_i = (i + 15 - r) mod 15 and r is the rotation of the
decision. The rank of element i is the number of elements before it, and
v_i[n+1] = 1 when its rank is below k[n+1]. The order is strict, so exactly k
elements are on.

The rotation comes from a 16-bit Fibonacci LFSR with the polynomial
x^16 + x^14 + x^13 + x^11 + 1, which steps as next = {s[14:0], s[15] ^ s[13] ^
s[12] ^ s[10]} once per decision. The rotation is r = s[3:0] when s[3:0] < 15,
and 0 otherwise. For example, with r = 4 the element with the highest priority
among equal costs is element 4, then 5, and so on round to element 3.

A zero LFSR does not move, and then all ties would go the same way. The tile
and the model therefore load a seed of 0 as 16'hACE1, and the store's seed
field resets to 16'hACE1.

Reduction to d_i
~~~~~~~~~~~~~~~~

The term -h_j k[n+1-j] is the same for all fifteen elements. Writing
d_i = sum over j of h_j v_i[n+1-j], the cost is c_i = 15 d_i - K with
K = sum over j of h_j k[n+1-j], so c_i - c_j = 15 (d_i - d_j). The factor 15 is
positive, so d gives the same order and the same ties as c, and the reduction is
exact. The RTL keeps only the one-bit history of each v_i and forms d_i, which
needs no multiplier. Its magnitude is at most L x 2048, which is 20,480 at
L = 10 and 28,672 at the longest legal L = 14, so 16 bits hold it. The reference
model computes c_i literally from e and the k history (at most 15 x 2048 x L in
magnitude, 307,200 at L = 10, 20 bits), so the testbench also proves the
reduction exact.

Notch coefficients
~~~~~~~~~~~~~~~~~~

For carriers at f_1 to f_4 (in cycles per sample) we take

   h_j = sum over the carriers m of cos(2 pi f_m j),  j = 1..L,

scaled so that the largest magnitude of h_j is 2047 and rounded to the nearest integer.
Each carrier adds a cosine of its own frequency, so the cost filter has a high
gain near every carrier, and taking the lowest cost keeps the usage error low
there. Both testbenches load their workload banks by this rule, the tile bench
for its four carriers and the top bench for each of its two bands. Ten taps
cannot resolve carriers 0.03 cycles per sample apart, so at L = 10 the four
carriers share one wide notch rather than four narrow ones. The first L terms of
the impulse response of 1/A(z), with A's zeros at the carriers, are the usual
choice for a long filter, but at L = 10 they leave the tile's carriers at 0.0831
and 0.1163 at +0.1 and +1.3 dB on the scale below, no lower than without
shaping (``scripts/notch_response.py --inverse``).

Scaling every tap leaves every decision as it was, so the selection acts as a
quantizer whose gain the taps do not set, and the taps' own frequency response
does not give the depth of the notch. We therefore measure it on the loop
itself. A bit-exact copy of the selection runs each workload for 16,384
decisions, and the table gives the power of the usage error e_i near each
carrier and at offsets of 0.005 and 0.01 cycles per sample, in dB against the
error's mean power over the whole band. A selection without shaping spreads the
same error evenly and reads 0 dB everywhere on this scale. For the top's bands
each entry is the worst of the eight channels, whose carrier phases and seeds
differ.

.. Generated by scripts/notch_response.py at L = 10, 16384 decisions a run; do not edit by hand.

=============  =======  =====  ======  ==========  ======  =====  ======
set            carrier  -0.01  -0.005  at carrier  +0.005  +0.01  result
=============  =======  =====  ======  ==========  ======  =====  ======
tile workload  0.0517   -11.6  -12.1   -12.2       -13.2   -12.3  pass
tile workload  0.0831   -12.7  -12.8   -12.6       -12.5   -12.8  pass
tile workload  0.1163   -12.3  -11.5   -11.8       -12.0   -11.8  pass
tile workload  0.1479   -11.6  -11.7   -11.3       -11.4   -11.7  pass
top band 0     0.061    -7.9   -8.2    -8.5        -8.8    -8.6   pass
top band 0     0.113    -6.9   -6.8    -6.3        -6.5    -7.2   pass
top band 0     0.167    -7.4   -7.0    -6.7        -6.7    -6.6   pass
top band 0     0.229    -7.2   -7.7    -7.8        -7.6    -7.7   pass
top band 1     0.087    -6.3   -6.7    -7.4        -7.5    -7.5   pass
top band 1     0.139    -7.9   -8.2    -8.1        -8.3    -8.5   pass
top band 1     0.191    -7.7   -7.0    -5.4        -4.9    -5.4   pass
top band 1     0.263    -6.9   -6.2    -5.5        -6.5    -6.8   pass
=============  =======  =====  ======  ==========  ======  =====  ======

A set passes when every carrier is at least 4 dB below the mean. The
requirements give no notch depth, so the threshold only has to tell a set that
notches its carriers from one that does not. Without shaping (all taps 0) the
tile's carriers read -0.6 to -0.2 dB on the same run length, and a set made for
carriers at 0.30 to 0.39 leaves eleven of the twelve carriers less than 3 dB
down, while the shallowest carrier of the sets above is 5.4 dB down. The table
is written by ``make check-notch``, and ``make check-notch-bad`` runs the sets
made for those other carriers, which must fail.

The selector loop
-----------------

The recurrence runs from v[n] through the cost and the compare to the rank and
back to v[n+1], and the algorithm fixes it at one cycle. We keep only the last
steps inside the cycle. The cost splits as

   d_i[n+1] = h_1 v_i[n] + h_2 v_i[n-1] + Q_i[n+1],

where Q_i[n+1] = sum over j = 3..L of h_j v_i[n+1-j] depends on decision n-2
and older. Decision n+1 is registered in V at edge E(n+1), and its work is spread
over three cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Cycle after edge
     - Work
   * - Q
     - E(n-2)
     - An adder tree per element forms Q_i from v[n-2] (in V) and the older
       history, and registers the four sums Q_i, Q_i + h_1, Q_i + h_2 and
       Q_i + h_1 + h_2 (h_1 + h_2 is a bank constant).
   * - C
     - E(n-1)
     - v_i[n-1] picks P_i = Q_i + h_2 v_i[n-1] and P_i + h_1 with no adder. For
       each of the 105 pairs i < j it compares P_i with P_j, P_i + h_1 with
       P_j and P_i with P_j + h_1, and registers each result as less-than and
       equal (6 bits per pair), with the pair's tie-break priority.
   * - V
     - E(n)
     - Each pair's order bit is chosen by (v_i[n], v_j[n]) from the registered
       comparisons, ties go by the priority, the rank of each element is a
       14-input population count, and v_i[n+1] = rank_i < k[n+1].

Stage V is a 4:1 choice, a population count and a 4-bit compare, about
seventeen cells deep with the fan-out buffers of v. Stages C and Q are inside
the recurrence as well. C reads v[n-1] and Q reads v[n-2] straight from the V
register, so they close loops of two and three cycles. A register added inside
either would make that term arrive one decision late and every cost would be
wrong. Stage C therefore cannot be split. Stage Q could only be split by the age
of its terms (taps 4 to L a cycle earlier, then h_3 added), which would move the
bank alignment below, and this design keeps it in one cycle. Our estimates at
L = 14 were about 1,121 ps for stage Q and 837 ps for stage C against the
1,176 ps period. At L = 10 stage Q's tree adds eight terms instead of twelve,
one adder level fewer, and stage C does not change. Each element's two chosen
sums fan out to 28 comparator inputs, and that broadcast is budgeted in
stage C. The 315 magnitude comparators are most of the tile's area and all of
its congestion.

Coefficient bank and swap alignment
-----------------------------------

The bank is double-buffered. The load port writes the shadow bank, and
``coef_swap`` copies it into the active bank and reloads the LFSR. Because
stage Q registers all sums that involve h_1 and h_2, stages C and V use no
taps at all. The decision registered at edge e therefore takes all its taps
(h_1 to h_L and h_1 + h_2) and its LFSR state from the cycle after edge e-3,
which is its stage Q cycle, and the bank select is not delayed between stages.
A swap at edge s makes the new bank active in the cycle after s, so the first
decision with the new bank is the one registered at s+3.

=============  ======================  ===============================
V loaded at    Its stage Q cycle       Bank and LFSR
=============  ======================  ===============================
s+1            after edge s-2          old bank, old sequence
s+2            after edge s-1          old bank, old sequence
s+3            after edge s            new bank, the new seed
s+4            after edge s+1          new bank, seed stepped once
=============  ======================  ===============================

Had the select been delayed for taps 1 and 2, stage Q of decision s+3 would
have mixed new taps 3 to L with old h_1 and h_2, and the wrong vector would
then stay in the history. The history is kept across a swap, so a band change
has no gap in the output.

Tile pipeline and latency
-------------------------

=========  =======================================  =====================
Register   Content                                  Sample taken at t
=========  =======================================  =====================
S0         sample, at the west edge                 after edge t
S1         k and LSBs                               after edge t+1
V          element vector (the loop register) and   after edge t+2
           the LSBs of the same sample
O          element enables and LSBs, at the east    after edge t+3
           edge
=========  =======================================  =====================

The tile latency is therefore 4 cycles from ``sample`` to ``element_en``,
counting the capturing edge. The LSB register beside V keeps the LSBs with
their k, so a ramp leaves the tile as k[m] x 4096 + lsb[m]. At the top a
sample register at the input ports and a DAC register after the clamps add one
cycle each, which gives 6 cycles in every channel, within the 8 allowed.

Top
---

================  ======  ==================================================
Unit              Clock   Content
================  ======  ==================================================
dem_apb_slave     pclk    APB4 slave, control, status and interrupt registers
dem_coef_store    pclk    always-on copy of each channel's L taps and seed,
                          8 x (12 L + 16) bits (1,088 at L = 10)
dem_cdc           both    request and grant handshakes and status crossings
dem_power_seq     sclk    PMIC handshake, tile clock enables, tile resets,
                          clamp enables
dem_coef_loader   sclk    copies a channel's store into its tile and swaps
port registers    sclk    128 sample flops near the west ports, 216 DAC flops
                          in the channels near the DAC ports
dem_clamp         none    27 AND gates per tile on the DAC path and 2 on the
                          scan outputs, kit cells behind a wrapper
================  ======  ==================================================

Every load, whether the sequencer or software starts it, takes the channel's
store by request and grant. The copy crosses to sclk as held data, qualified by
the synchronized grant, and the loader swaps only if the grant is still seen a
full synchronizer delay after the last word. A reset of either domain ends the
grant, and a pclk reset is itself synchronized into sclk so that a loader that
is still waiting for its grant withdraws instead of waiting forever. Clock
gates, synchronizers, reset synchronizers and clock muxes are the wrappers
``dem_clock_gate``, ``dem_sync``, ``dem_reset_sync`` and ``dem_clock_mux``
around kit cells or flops.

Clocks, modes and resets
------------------------

=====  ==========  ==================  ==========================================
Clock  Port        Period              Domain
=====  ==========  ==================  ==========================================
sclk   ``sclk``    1.176 ns (850 MHz)  tiles, sequencer, loader, port registers
pclk   ``pclk``    10 ns               APB slave and coefficient store
tclk   ``tclk``    10 ns               all flops in scan shift, through the
                                       clock muxes
=====  ==========  ==================  ==========================================

sclk and pclk are asynchronous. Every clock has 35 ps setup and 8 ps hold
uncertainty and 5% OCV early and late on cells and nets, and timing is signed
off at SS (0.63 V, 100 C) and FF. Each tile gets its sclk through a clock
gate of its own, which the sequencer enables.

==========  ===========  ====================================================
Mode        Levels       Description
==========  ===========  ====================================================
func        both         normal operation
shift       both         scan shift on ``tclk``, which is also the clock name
                         on the tile's ``sclk`` port
tiles_off   top          tile clock gates off and clamps closed, while APB
                         and the sequencer run
==========  ===========  ====================================================

No ASAP7 scan flop has an asynchronous reset, so every functional flop has a
synchronous one. The reset synchronizers are the exception. They use the kit's
asynchronous-reset flop (DFFASRHQNx1), are bypassed in ``test_mode`` and are the
only flops outside the scan chains. Their asynchronously asserted output forces
``pmic_dem_en`` low and every clamp closed through plain gates, so nothing
depends on sclk having run when VDD comes up. The other flops reset on clock
edges, which is why the minimum reset lengths in the interface document are
given with the clock running.

Power intent
------------

==========  ========  =====================================================
Domain      Supply    Content
==========  ========  =====================================================
PD_TOP      VDD       the top, always on
PD_DEM      VDD_DEM   the eight tiles, switched off by the board PMIC in
                      radio sleep
==========  ========  =====================================================

VSS is shared. The library has no isolation cells, so the clamps are ordinary
AND gates in PD_TOP, enabled by the sequencer, and the UPF names them as the
isolation of PD_DEM's outputs with a clamp value of 0. The tile's supply pins
are ``VDD`` and ``VSS``, and at the top ``VDD`` connects to VDD_DEM. With
VDD_DEM off each tile output is held at 0 by its clamp, so no top output or
always-on flop becomes unknown.

At power-up the sequencer raises ``pmic_dem_en``, waits for the synchronized
``pmic_dem_good`` and a settle count, runs the tile clocks with ``rst_n`` low,
releases ``rst_n``, loads and swaps each tile, waits for the pipeline to fill
and then opens the clamps. Power-down closes the clamps, resets the tiles,
stops their clocks and lowers ``pmic_dem_en``. The sequencer then waits for
``pmic_dem_good`` to fall and for a minimum off time before it may raise it
again, and this off-wait state is also its reset state. ``pmic_dem_good`` is
watched in every state after it was first seen, and a fall closes the clamps
within a few cycles. The states and counts are given in the interface document
(section Power sequencer), and the PMIC warning time in the integration notes.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is an L. Its bounding box is W x H with W = 1.5 H, and its southeast
quarter (W/2 x H/2) is notched out as a keep-out for the DAC channel's clock
buffer. The notch has no rows, cells, wires or grid, and the tile's abstract
blocks the whole bounding box on M1 to M6. The L's area is 0.75 W H =
1.125 H\ :sup:`2`. We place at 52% utilization of the L, because the all-pairs
compare is bound by its wiring, so for a placed cell area A

   H = sqrt(A / (0.52 x 1.125)),  W = 1.5 H.

H is then rounded to whole rows (0.27 um) with an even count, so that the notch
edge falls on a row boundary, and W to an even count of sites (0.054 um).

A is the cell area of the final tile as its layout counts it: every cell but
fill and decap, so taps, port buffers, the clock tree and hold buffers are in.
We took it from the first routed runs at L = 10, which held 3,547 um\ :sup:`2`,
and sized the outline for 3,535 um\ :sup:`2`. The outline is then frozen as
constants in the floorplan script, because the top's die, bump columns and
power sources and the tile's abstract are all laid out on it. It is derived
again only when L or the cell mix changes.

==========================  ===================  ===============================
Quantity                    First estimate       Frozen at L = 10
==========================  ===================  ===============================
Placed cell area A          2,650 um\ :sup:`2`   3,535 um\ :sup:`2`
L area A / 0.52             5,096 um\ :sup:`2`   6,798, laid out as 6,802.4 um\ :sup:`2`
H                           67.3, rounded to     77.73, rounded to 77.760 um
                            67.5 um (250 rows)   (288 rows)
W                           101 um               116.640 um (2,160 sites)
Notch                       50.5 x 33.75 um      58.320 x 38.880 um
Bounding box                6,818 um\ :sup:`2`   9,069.9 um\ :sup:`2`
==========================  ===================  ===============================

The final tile holds 3,560 um\ :sup:`2` of cells, 52.3% of the L (see Sizing).
The floorplan check holds the routed tile to 52% within one point.

The inner corner of the L is where the nets to the east pins turn round the
notch, and the gcells beside the keep-out have only part of their tracks. With
the rows full up to the corner, one gcell edge there overflowed in global
routing, so the cells within 3.24 um of the corner are held to 30% density by a
partial placement blockage.

Tile placement
~~~~~~~~~~~~~~

The placement follows the data flow from west to east. Samples enter on the
spine half of the west edge, the comparison array fills the west half and the
inner corner of the L, and the rank and select logic sits toward the east
above the notch, next to the output pins.

==============================  ============================================
Edge                            Pins
==============================  ============================================
west, spine half                ``sample[15:0]``
east, above the notch           ``element_en[14:0]``, ``lsb[11:0]``
north                           ``sclk``, ``rst_n``, ``coef_we``,
                                ``coef_addr``, ``coef_data``, ``coef_swap``,
                                ``test_mode``, ``scan_en``, ``scan_in``,
                                ``scan_out``
==============================  ============================================

The load port and the coefficient bank sit along the north edge. Tile signals
route on M1 to M6.

Top floorplan
~~~~~~~~~~~~~

The top has two rows of four tiles around a horizontal always-on spine. The
south row is placed as drawn and the north row is mirrored about the x axis, so
every tile's north edge faces the spine and every notch lies on the die's north
or south edge. Channels between tiles are 10 um wide (12 um at most), and 10 um
margins at the west and east ends carry column 0's sample wires and column 3's
clamps. The samples, APB, PMIC and test ports are on the west edge. Each tile's
DAC ports are on the die edge at the foot of the channel east of it, next to
its clamps and DAC registers, and the top routes signals up to M7.

The tile pitch is W + 10, and tile column c starts at x = 10 + (W + 10) c. The
die is 10 + 4 W + 3 x 10 + 10 = 4 W + 50 wide, which is 454 um with the first
estimate, rounded to 455 um. The spine height s is chosen with the bump array
below, so that two bump rows cross each tile row and one of them runs through
the notch band. With a 50 um pitch, four rows and the outer rows 10 um inside
the die edges, the die is 3 x 50 + 2 x 10 = 170 um high, so s = 170 - 2 H, which
is 35 um with the first estimate. The spine's free area is filled with decap.

Bump map
~~~~~~~~

The bumps form a 50 um area array with rows at y = 10, 60, 110 and 160 um. The
tile pitch of about 111 um against the 50 um array leaves one bump column off
the tiles, and the x origin puts it in the middle of the channel between
columns 1 and 2, at x = 2 W + 25 (227 um). The other columns follow at 50 um
steps, at x = 27 + 50 m (m = 0 to 8) with the first estimate, so each tile has
two columns and four sites, three over its L and one over its notch.

==========================  ==================  =========  ==========  ========
Site                        x (um)              y, south   y, north    Net
                                                row (um)   row (um)
==========================  ==================  =========  ==========  ========
west, spine side            x_w                 60         110         VSS
east, spine side            x_w + 50            60         110         VDD_DEM
west, notch band            x_w                 10         160         VDD_DEM
east, notch band (notch)    x_w + 50            10         160         VSS
channel, columns 1 and 2    227                 10, 60     110, 160    VDD
==========================  ==================  =========  ==========  ========

Here x_w is 27, 127, 277 and 377 um for tile columns 0 to 3 with the first
estimate. VDD_DEM takes the
diagonal pair of each tile so that no cell is far from both of its bumps, and
VSS the other L site and the notch site. The array has 36 sites: 16 VDD_DEM,
16 VSS and 4 VDD, and the VDD_DEM bumps sit only over the tiles.
At the measured tile size (see Sizing) the columns move and the array has 44
sites: 16 VDD_DEM, 16 VSS and 12 VDD, the extra VDD columns lying in the two
end margins.

The map holds as drawn while each tile's west column stays over the west half
of the tile and its east column over the east half, and while one row falls in
each half of every tile row. Working these out from the formulas above gives
95 um <= W <= 123 um. The spine must also hold the top's own cells, which we
estimate at about 1,600 um\ :sup:`2` with the planned 12,000 instances (the
store's scan flops are 0.36 um\ :sup:`2` each), so about 3,200 um\ :sup:`2` at
50% utilization and a spine of at least 10 um. That caps H at 80 um and W at
120 um, so the map holds for A from about 2,350 to 3,740 um\ :sup:`2`. Within
that range only the coordinates change when A is updated. Outside it the bump
rows or columns per tile change and the map must be drawn again.

Power grid and IR budget
------------------------

The tile's grid runs on M1 to M6 and ends with ``VDD`` and ``VSS`` pins on M6.
The top carries power on an M8 and M9 mesh, with stacked vias down to the tile
pins and to the spine's M1 to M6 grid. Over the tiles, M8 and M9 are given
almost wholly to VDD_DEM and VSS at the widest straps the rules allow, and VDD
runs on M8 over the whole die as well as along the spine.

The limit is a static drop of 3% on each rail at 1.25 times the peak workload.
Static drop scales with current, so that is 3% / 1.25 = 2.4% at the workload's
own power, and the drops of the two levels add. We give 0.4% to the tile, fed
at its M6 pins, and 2.0% to the top, fed only at its bump sites. The power
workload is the peak case, all eight channels on full-scale four-carrier
signals with coefficients that notch those carriers.

We estimate a tile at about 10 mW at that workload (6 to 13 mW), most of it in
the broadcast of the chosen sums, the comparators and the adder trees, and the
top at about 2 mW. Over the L that is close to 2 W/mm\ :sup:`2`, fed by only two
VDD_DEM and two VSS bumps per tile, so the top's share is the tighter one. An IR
run on the placed top with the tiles' estimated current decides the spine's
height before the die is frozen. If the top misses its share there, the spine
grows to carry a bump row of its own.

Port budgets
------------

==============  ==========  ========  =========================================
Ports           Modes       External  Internal budget
==============  ==========  ========  =========================================
``sample_ch*``  func        530 ps    1176 - 530 - 35 = 611 ps to the sample
                            input     register, about 580 ps after the 5% derate
``dac_*``       func        470 ps    1176 - 470 - 35 = 671 ps from the DAC
                            output    register, about 640 ps after the derate
APB             func,       5 ns in   10 - 5 - 0.035 = 4.965 ns
                tiles_off   and out
==============  ==========  ========  =========================================

Minimum delays are 0 on all of them. Because the port registers sit at the top,
the long paths are register to register across the die (about 450 um from the
west ports to the far tile), which leaves a full cycle for buffering. The tile's
port budgets follow from these and from the top's wires, and are set in the
tile's constraints.

Test
----

Every flop but the reset synchronizers is a scan flop at both levels, and the
clock gates are ASAP7 ICG cells whose test enable is ``scan_en``. The design has
18 chains. Chains 2t and 2t+1 are those of tile t and reach ``scan_out``
through clamps, chain 16 is the top's sclk domain and chain 17 its pclk domain.
The scan ports stand in the RTL, and the layout flow swaps the flops to scan
flops and stitches the chains by location after the first global placement.

In ``test_mode`` the clock muxes select ``tclk`` for both domains, and
``pmic_dem_en`` is forced high by a gate after its flop, so shifting the
sequencer's chain cannot switch the rail. The DAC clamps are controlled by
their scanned clamp-enable flops, gated by the raw ``pmic_dem_good``.
Capture patterns can therefore set each clamp open or closed, and an open wire
or a stuck clamp on any of the 216 connections from the tiles to the DAC
registers is seen at the DAC register. The tiles' scan-out clamps pass only
while the raw ``pmic_dem_good`` is high, so a tile without power shifts out 0
rather than an unknown value.

Sizing
------

The filter length L is the sizing parameter. The comparison array is fixed by
the fifteen elements, and each tap adds about 570 instances to a tile at
synthesis, more than the 430 we planned. The requirements give the size as
placed instances, about 26,000 a tile and about 220,000 in all. We count them
as sign-off does, every cell but fill, decap and tap cells, so a placed tile
holds its synthesized instances plus port buffers, the clock tree, hold buffers
and repair. At L = 14 the final tile held 28,401 placed instances and the
design 241,239, about 10% over. Placement trials at shorter lengths gave the
counts below, so we set L = 10, the length nearest the plan. The top is under
its own plan because its control is small. Neither level is padded and no
function is cut.

==============================  ============  ======  ======  ======
Quantity                        Planned       L = 10  L = 12  L = 14
==============================  ============  ======  ======  ======
Tile instances, synthesized                   22,778  23,339  24,372
Tile instances, placed          about 26,000  25,927  26,621  27,640
Tap cells beside them                         970     991     1,012
Coefficient store bits          under 2,000   1,088   1,280   1,472
==============================  ============  ======  ======  ======

The synthesized counts are the flow's synthesis. The placed counts come from
placement trials through scan stitching, port buffers and placement repair,
recorded in the run record Sizing by filter length, and the clock tree and hold
buffers of the final layout come on top of them. With its taps the L = 10 tile
places 26,897 cells and the L = 12 tile 27,612. The coefficient store holds
8 x (12 L + 16) bits. The outline, die and bump map that follow from the placed
area are derived in section Floorplan.

The final layouts at L = 10 give the measured sizes below, from the whole
sign-off runs of a clean build of commit 8755d11.

==============================  ===================  ============================
Quantity                        Planned              Measured at L = 10
==============================  ===================  ============================
Tile instances, placed          26,000               26,148
Tile cell area with taps        3,535 um\ :sup:`2`   3,560 um\ :sup:`2`, 52.3% of the L
Tile outline W x H              116.640 x 77.760 um  116.640 x 77.760 um (frozen)
Top instances, own              12,000               10,269 placed
All instances                   about 220,000        219,453 placed
Die                             4 W + 50 by 170 um   516.564 x 170.100 um
Spine height                    170 - 2 H            14.568 um
==============================  ===================  ============================

The top places 10,269 instances of its own against the planned 12,000. Its
function sets the count: the 1,088-bit store with its scan flops, the loader,
the APB slave, the sequencer, the 232 clamp gates, the port registers, and 256
hold buffers on the shift paths between its two domains. We corrected the plan
to the measured figure rather than pad the top.

1 GHz speed grade
-----------------

The 1 GHz grade is a derivative of the 850 MHz release in the same outline,
pins, bump map and notch boxes, so that either grade drops into one chip
floorplan. Its sclk period is 1.000 ns (8 GS/s over the eight channels), and
every other target holds as written. It has its own design descriptions,
constraints, sign-off configurations and build folder (``make GRADE=g1000``),
and it shares every source that it leaves unchanged. The RTL differs only in
the sequencer's counts, given below.

Shortfall of the released layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before any layout of the grade we timed the released 850 MHz layouts at
1.000 ns, with the grade's constraints and a sign-off configuration of their
own (``runs/probe``). The tile missed setup at SS by 127.9 ps on 415 of its
4,364 endpoints, and the top by 111.8 ps on the loader's word counter to its
coefficient data register (13 endpoints). The stage paths and port groups of
the tile, on its extracted wires:

=============  ==============  ==============================================
Path           Slack at 1 GHz  Worst path
=============  ==============  ==============================================
Stage Q        -135.0 ps       filter history to a filter sum, an adder tree
                               of full adders and a ripple carry
Stage C        -72.7 ps        decision to a pair comparison
Stage V        -71.5 ps        decision to decision
sample         +178.2 ps       port to the offset sample register
north inputs   +80.6 ps        ``rst_n`` to a tie-break priority register
east outputs   +120.4 ps       element enable register to its port
=============  ==============  ==============================================

Budgets
~~~~~~~

Each stage must gain its shortfall and about 20 ps for routing and sign-off:
Q 155 ps, C and V 95 ps each, the top's loader path 130 ps. The released tile
is 68% RVT (17,768 of 26,148 instances) and 7.2% SLVT. At SS an RVT cell is
about a fifth slower than its LVT twin and an SLVT cell some 15% faster again,
and the three share one footprint, so a threshold change costs no area.
Synthesis at 1.000 ns with RVT barred and at high effort met the period by its
layout estimate with 14 ps to spare, against 0 ps at 1.176 ns for the released
netlist, and was 2% smaller (3,030 um\ :sup:`2` for 3,086). The budgets of the
grade are therefore:

===================  ==================================  ====================
Quantity             Budget                              Bar
===================  ==================================  ====================
Stage Q gain         155 ps, by LVT for RVT and SLVT     one cycle
Stage C gain         95 ps, by the same                  one cycle
Stage V gain         95 ps, by the same                  one cycle
SLVT, tile           at most 4,700 instances (18%)       28%, about 7,300
Cell area, tile      3,469 to 3,604 um\ :sup:`2`         51 to 53% of the L
Upsizing and hold    at most 45 um\ :sup:`2` over the    53% of the L
buffers              released tile's 3,560
===================  ==================================  ====================

Every stage fits these budgets by threshold and sizing, so no stage is
restructured. The selection loop stays one cycle, the RTL of both levels is
unchanged apart from the sequencer's counts, and the reference model holds as
released.

The final 1 GHz tile kept within every budget: 4,165 SLVT instances (16.4%),
3,473 um\ :sup:`2` of cells (51.1% of the L) and 174 hold buffers, with stage Q
at +37.2 ps at sign-off and stages C and V further ahead (run record 1 GHz
grade).

Tile port budgets at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's port budgets are the requirements' and stay absolute. The tile's
budgets are derived again from the top at 1.000 ns and set in the grade's tile
constraints.

==============  ========  ========  ==========================================
Ports           850 MHz   1 GHz     Inside the tile at 1 GHz
                outside   outside
==============  ========  ========  ==========================================
``sample``      650 ps    600 ps    1000 - 600 - 35 = 365 ps to S0; the top
                                    needs about 360 ps with derates and skew
north inputs    500 ps    400 ps    1000 - 400 - 35 = 565 ps; the loader and
                                    sequencer need about 250 ps outside
east outputs    600 ps    600 ps    365 ps, of which clock-to-output and the
                                    pin buffer use about 100 ps
scan, func      470 ps    400 ps    40% of sclk, as at 850 MHz
scan, shift     4,000 ps  4,000 ps  tclk is 10 ns in both grades
==============  ========  ========  ==========================================

With 500 ps outside, ``rst_n`` and ``coef_swap``, which fan out to every flop
and to the whole bank, would keep 465 ps inside. On the released tile they
needed 484 ps (slack +80.6 ps at 565 ps), so the north budget moves 100 ps to
the tile.

Sequencer counts
~~~~~~~~~~~~~~~~

The sequencer counts sclk cycles, so the grade keeps the PMIC timing of the
850 MHz release in time with counts of its own. The counts are parameters of
the one sequencer module, and their defaults come from the macros
``DEM_OFF_CYCLES`` and ``DEM_SETTLE_CYCLES`` (2048 and 512 when they are not
defined). The grade's design description defines them, and make passes them to
synthesis, equivalence and every simulation of the RTL. The top bench takes its
own copy of the counts from ``BENCH_OFF_CYCLES`` and ``BENCH_SETTLE_CYCLES``,
which the description also sets.

===============  =====================  =====================
Count            850 MHz                1 GHz
===============  =====================  =====================
OFF_CYCLES       2048 (2.41 us)         2400 (2.40 us)
SETTLE_CYCLES    512 (0.60 us)          600 (0.60 us)
===============  =====================  =====================

The crossing bounds between sclk and pclk, and those of ``srst_n``,
``pmic_dem_good`` and ``pmic_dem_en``, are one sclk period, 1000 ps in this
grade.
