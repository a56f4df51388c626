Channel-mute ECO
================

Release 1.2 adds CHAN_MUTE (Kumamoto-DEM channel mute) to both released tops as
a functional ECO. The start database of each grade is its released final top,
rebuilt by make from the released sources; the tiles and their views are the
released files. This record covers the ECO stage, its first faults and the
sign-off of the two ECO'd tops, dem_top_mute (850 MHz) and dem_top_g1000_mute
(1 GHz).

ECO stage
---------

The patch logic (``flow/dem_top/mute_patch.v`` with ``dem_mute``) synthesizes
to 239 cells in both grades, 30 of them flops. The stage script places it into
the locked start database, routes the touched nets incrementally, repairs the
new paths with every start cell held, and fills the gaps again.

The first placement put every new cell at the mean of its neighbours inside
the ``samples`` region, with the forcing gate taking over the register's D
pin. The 1 GHz top missed setup by 155 ps on ``sample_ch6[15]``: the released
hold buffer HB1xp67 in front of the sample register now drove a long wire to
the forcing gate, and repair strung four slew buffers on it. With the gate
ahead of the hold buffers the miss fell to 28 ps, still on a wire from the
sample logic to a gate that the mute flops had pulled away. Letting the gates
leave the region made it worse, because they then followed the pclk half
toward the APB registers. The gate now stands beside the cell whose input it
takes over (the first hold buffer or the register), so the sample logic drives
the wire it drove before, and every other new cell stays in the region.
From the stage logs (``eco.log``)::

    850 MHz  final: worst slack max 36.7, worst slack min 12.5, tns max 0.0
    1 GHz    final: worst slack max 29.9, worst slack min 12.3, tns max 0.0
    850 MHz  mute: 357 cells added before fill, 368 fill and decap cells removed
    1 GHz    mute: 389 cells added before fill, 377 fill and decap cells removed

===============================================  ==============  ============
Placement of the forcing gates                   850 MHz setup   1 GHz setup
===============================================  ==============  ============
at the D pin, mean of neighbours, in the region  +36.7 ps        -155.0 ps
ahead of the hold buffers, same places           +36.7 ps        -28.2 ps
ahead of the hold buffers, free of the region    -12.1 ps        -58.9 ps
ahead of the hold buffers, beside their load     +36.7 ps        +29.9 ps
===============================================  ==============  ============

The first stitching left the released net ``scan_out[16]`` on the link to the
new flops while the port moved to the last new flop, and sign-off's structure
check read two drivers on ``scan_out[16]`` and ``scan_out[17]``. The port's
net now keeps the port's name.

Faults found on the first netlists
----------------------------------

The four-state reset run and both power-off runs on the ECO'd netlists failed
at both grades: ``u_mute.held[7:0]`` had no reset and stayed unknown for about
45 ns after ``presetn`` (review row E4)::

    ERROR 65300 ps, after reset: 8 flops unknown, u_mute.held[0] first

The copy is now cleared at a pclk reset edge where the answer is already low,
and all three runs pass at both grades. Gate simulation of the patched bench
failed every run from random starts, because the mute run's own variables
started random and judged the pins before reset::

    ERROR 1000 edge 1: ch0 muted sample -4: enables 0000 are no rotated run of eight

They now start at defined values, and gate simulation passes 24 of 24.

Figures of the sign-off runs follow below.
