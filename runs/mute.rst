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

Control mutant
--------------

The first whole run of dem_top_mute left one control mutant alive, the reset
value of ``request`` set to 1. The copy then loads ``held`` at the first edge
after an sclk reset, before any answer. At the top this cannot reach the pins,
because after ``srst_n`` every clamp stays closed through the sequencer's off
time of 2048 sclk cycles while the next fetch settles the copy within the
latency bound. ``tests/mutants/mute_fetch_tb.sv`` runs ``dem_mute`` alone
through sclk resets at eight phases against pclk, with a write while the
reset is held, and fails on the mutant (``make mute-checks-bad``)::

    mute_fetch_mutant: caught, ERROR 85000: sclk reset 0: the copy took 5a, expected ff until 91

The other two survivors are those of the released top, and the released
mutant proofs cover them.

Sign-off
--------

Record runs (``--record``, groups bench, size, timing, layout and levels) wrote
the rows of both ECO'd tops into ``runs/signoff.csv``. The whole runs with
``--release`` then ran on commit b21de5e's sources, each in a run of its own.

850 MHz, ``signoff run signoff/dem_top_mute.toml --release``::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2033 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dem_top_mute: 31 passed; not applicable: antenna, rebuilt, faults

Lines from its report::

    frozen   placement | 0 changes
    goals    cells_added | 357 (at most 450)
    goals    nets_rerouted | 572 (at most 800)
    goals    bench_mute_latency_max_ns | 63.784 (at most 95.288)
    slack    setup/func/SS | 0.064177 ns, u_loader.word[0] to u_loader.coef_data[3]
    crossings synchroniser/u_mute.request | 2 crossings
    crossings qualified/u_mute.held | 8 crossings
    equiv    registers | 1755 of 1755 registers' next states proved equal

The project's own checks on that run (``make flat-timing-mute ir-maps-mute
check-slvt-mute``)::

    flat func SS setup 48.0 ps hold 19.1 ps
    flat func FF setup 545.7 ps hold 5.3 ps
    flat shift FF setup 9129.9 ps hold 5.3 ps
    VDD 0.818 %, VDD_DEM 1.123 %, VSS 1.348 % at 1.25 x peak (limit 3.0)
    SLVT share: tile 7.23 %, top's own cells 2.34 %, design 6.99 %

1 GHz, ``signoff run signoff/dem_top_g1000_mute.toml --release``::

    PASS  frozen       5 of 5 items passed
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dem_top_g1000_mute: 31 passed; not applicable: antenna, rebuilt, faults

with 389 cells added, 633 nets rerouted, setup +59.4 ps at SS, hold +3.8 ps
at FF (shift), 132.80 mW, and the mute latency seen from 13.200 to 63.200 ns.
Its own checks::

    flat func SS setup 36.5 ps hold 20.8 ps
    flat shift FF setup 9157.7 ps hold 4.1 ps
    VDD 0.968 %, VDD_DEM 1.257 %, VSS 1.695 % at 1.25 x peak (limit 3.0)
    SLVT share: tile 16.42 %, top's own cells 1.93 %, design 15.72 %

==========================  ==============  ==============
figure                      850 MHz         1 GHz
==========================  ==============  ==============
cells added                 357             389
nets rerouted               572             633
cells moved, removed        0, 0            0, 0
setup, released top         +64.2 ps        +60.9 ps
setup, ECO'd top            +64.2 ps        +59.4 ps
hold, released top          +2.9 ps         +9.0 ps
hold, ECO'd top             +7.4 ps         +3.8 ps
power, released top         115.41 mW       132.73 mW
power, ECO'd top            115.46 mW       132.80 mW
==========================  ==============  ==============

The four released configurations were then signed off again on the same
build, each in a run of its own with ``--release`` and its record rows
compared: dem_tile 28 passed, dem_top 30, dem_tile_g1000 28, dem_top_g1000 30,
all SIGNOFF PASS. Their final netlists, DEFs and GDS are byte for byte those of
the clean run of release 1.1.1.

Clean build
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh checkout of commit
``c48170d``, with an empty ``build/`` (started on 2026-12-25
at 10:24 UTC, 268 minutes), rebuilt both grades from synthesis to GDS, made
the ECO on each grade's released top, and ran ``signoff run --release`` on
each configuration in a run of its own, one after the other, with the record
rows compared::

    SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dem_top_mute: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS dem_tile_g1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dem_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dem_top_g1000_mute: 31 passed; not applicable: antenna, rebuilt, faults

After each grade's sign-off runs it ran every own check of that grade and of
its ECO'd top, each on its bad input too (``own-checks`` and
``mute-own-checks``), and all of them passed or caught their bad inputs.
Lines from the ECO'd tops' checks::

    850 MHz  flat func SS setup 48.0 ps hold 19.1 ps
    850 MHz  flat shift FF setup 9129.9 ps hold 5.3 ps
    850 MHz  VDD 0.818 %, VDD_DEM 1.123 %, VSS 1.348 % at 1.25 x peak (limit 3.0)
    850 MHz  FIGURE slvt_share_design 6.99
    850 MHz  equiv final dem_top: 644 points, 644 proved
    850 MHz  equiv final dem_top: caught the changed netlist, 644 points, 1 failed (refuted at u_tile0.sample[13])
    1 GHz    flat func SS setup 36.5 ps hold 20.8 ps
    1 GHz    flat shift FF setup 9157.7 ps hold 4.1 ps
    1 GHz    VDD 0.968 %, VDD_DEM 1.257 %, VSS 1.695 % at 1.25 x peak (limit 3.0)
    1 GHz    FIGURE slvt_share_design 15.72
    1 GHz    equiv final dem_top: 644 points, 644 proved
    1 GHz    equiv final dem_top: caught the changed netlist, 644 points, 1 failed (refuted at u_tile0.sample[11])

The final netlists and DEFs of the four released configurations are the same
files as in the clean run of release 1.1.1, and their GDS differ only in the
dates in the headers (compared record by record with the date fields left
out). The ECO'd tops' synthesized and final netlists and final DEFs are the
same files as in the working build of ``b21de5e``, whose figures the sections
above give, and their GDS again differ only in those dates; every figure above
is therefore also that of the clean run.

A first clean run, of commit ``da64ace``, rebuilt and signed off the 850 MHz
tile and top and passed their own checks, and then stopped at the 850 MHz
ECO'd top's sign-off::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/eco/tb/dem_top_tb.sv
    SIGNOFF FAIL dem_top_mute (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: antenna, rebuilt, faults

The make rule of that sign-off did not name the patched bench copy, which the
working build had made earlier for the bench runs. Commit ``c48170d`` adds it
and changes nothing else. That first run's checkout also stood where sign-off
found no locked limits to compare, so its tile and top runs gave the lock check
as not applicable (27 and 29 passed); the second checkout stood beside them,
and every run of it passed the lock check.
