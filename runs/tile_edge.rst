Spacing at the tile edges
=========================

The five top configurations of release 1.3 (``dem_top``, ``dem_top_mute``,
``dem_top_g1000``, ``dem_top_g1000_mute`` and ``dem_top_lp``) had an M2 wire of
the top 15 nm from the south rail of ``u_tile4``, at (10.017, 92.311) um,
below the kit's 18 nm. Sign-off passed them: its DRC reads the flow's deck on a
sample of the die's windows, and the deck's M2.S.1 drops every marker that
touches an edge of 36 nm or less, while its rules for short edges drop those
that also touch a long edge. This record covers the check that now measures
such gaps, the cause, the change to the abstracts, and the layouts and
sign-off runs that followed.

The gap check
-------------

``scripts/metal_gaps.py`` measures every gap between two shapes of one metal
layer of a whole GDS, hierarchy kept, at any edges and corners (Euclidian
distance, no edge-length or projection filter), and fails on a gap below the
smallest spacing that any of the kit's rules allows on that layer: 18 nm on M1
to M3, 24 nm on M4 and M5, 32 nm on M6 and M7, 40 nm on M8 and M9. It does not
apply the deck's larger spacings for short edges (M2.S.2 to M2.S.5 and the
like), nor any other rule; those stay with sign-off's windows.
``make check-gaps``, ``check-gaps-mute`` and ``check-gaps-lp`` run it on every
tile and top layout, and ``check-gaps-bad`` on a copy of the tile's GDS with
four gaps drawn into it.

On the layouts rebuilt from commit ``f53eaa2`` (release 1.3's sources) in this
build, before any change, it listed (``--list 10``; the 850 MHz top gave the
first seven lines, the 1 GHz top the same wire 32 um long)::

    metal_gaps: dem_top M2: 7 gaps below 18 nm, smallest 15 nm
      M2 gap 15 nm at (17.559, 92.311) um, box 9.998 92.304 25.120 92.319, facing edges 15112 15112 nm
      M2 gap 15 nm at (10.308, 92.311) um, box 10.248 92.304 10.368 92.319, facing edges 100 120 nm
      M2 gap 15 nm at (25.101, 92.311) um, box 25.077 92.304 25.125 92.319, facing edges 28 48 nm
    metal_gaps: dem_top M2: 10 gaps below 18 nm, smallest 15 nm      (1 GHz top)
      M2 gap 15 nm at (26.163, 92.311) um, box 9.998 92.304 42.328 92.319, facing edges 32320 32320 nm

Every other layer of both tops, and both tiles, had no gap below its limit.
The bad input is caught::

    the gap check caught every drawn gap:
      M2 gap 10 nm at (-1.900, -1.977) um, box -1.924 -1.982 -1.876 -1.972, facing edges 18 48 nm
      M2 gap 15 nm at (-1.900, -1.774) um, box -2.000 -1.782 -1.800 -1.767, facing edges 200 200 nm
      M3 gap 10 nm at (-1.900, -1.477) um, box -1.924 -1.482 -1.876 -1.472, facing edges 48 18 nm
      M3 gap 15 nm at (-1.900, -1.274) um, box -2.000 -1.282 -1.800 -1.267, facing edges 200 200 nm
    the gap check failed on a missing file: metal_gaps: cannot read build/gaps/bad/missing.gds: ...

Cause
-----

The shapes at the place were the top's net ``net2395`` on M2, from x = 9.585
to 25.101 um at y = 92.295 um (92.286 to 92.304), and the south edge rail of
``u_tile4`` (placed FS at y = 92.328 um), 92.319 to 92.337 um. The tile's
edge-row rails are centred on its outline, so they reach 9 nm past it on M1
and M2, and the vias that tie them to the M5 straps reach up to 23 nm past it
(M3 17 nm, M4 12 nm, M5 23 nm, measured on the tile's GDS). The flow's
``write_abstract_lef -bloat_occupied_layers`` grows every layer by those
23 nm at the south and north edges, which covers the outer ends of the M3 pins
on the north edge, so ``flow/dem_tile/abstract.tcl`` replaced the obstructions
by the box alone. The router then kept the wire on the M2 track 24 nm below
the box edge, 15 nm from the rail.

Change
------

``scripts/lef_overhang.py`` adds to an abstract's obstructions every part of
the block's metal and cuts that lies outside its outline, where it lies, from
its GDS. The tile's LEF gains 2 rectangles on M1, V1 and M2 each, 33 on V2,
M3, M4 and M5, and 66 on V3 and V4 (a row of rail cuts is one bar). Its pins
and outline are unchanged, and the recovered tile's LEF is still the 850 MHz
tile's, byte for byte (``check-abstract-lp``). The top's drawn shapes reach up to
23 nm past its die at the south and north edges in the same way, so the
abstracts of ``dem_top``, ``dem_top_mute`` and ``dem_top_lp`` block those
parts too (M1 14, V1 14, M2 14, V2 56, M3 100, V3 112, M4 56, V4 112, M5 100
and M9 324 rectangles on the 850 MHz top).

The new tile LEF changes what the tops' placer and router see, so both tops
were built again from the floorplan, and the ECO of each grade was made again
on its new top. The tiles' flow is unchanged up to the abstract.

At 1 GHz the top then stopped at global route: hold repair for the shift paths
had put a 59 ps HB2xp67 behind the ``scan_en`` port, and the wire to the tile
gates of ``u_tile7``, ``u_tile3``, ``u_tile6`` and ``u_tile2``, whose clock
arrives some 250 ps ahead of the tree's mean arrival that the port budget
counts from, missed its 400 ps budget on sclk by 60.3 ps after repair (the
build of ``f53eaa2`` had -9.0 ps there after the tree, which repair closed).
The path carries data only in shift: the functional and tiles-off sign-off
modes hold ``scan_en`` at 0, and shift mode times it on tclk. The 1 GHz flow
constraints now release its setup on sclk into the eight tile gates' test
enables, as they already did into the tiles' ``scan_en`` pins; sign-off does
not read the flow constraints. The 850 MHz constraints are unchanged.

================================  ===============  ===============
Flow stage, worst setup (ps)      850 MHz top      1 GHz top
================================  ===============  ===============
placed                            +77.5            +60.9
clock tree                        +58.0            +27.2
global route                      +122.5           +77.4
final (ECO on extracted wires)    +126.5           +37.5
================================  ===============  ===============

The stage figures are the router's own on the flow constraints. The ECO stage
logs of the new ECO'd tops read ``mute: 369 cells added before fill`` (850 MHz)
and ``mute: 386 cells added before fill`` (1 GHz).

After the change, ``make check-gaps``, ``check-gaps-mute`` and, with
``GRADE=lp``, ``check-gaps-lp`` found no gap below the limit on any layer of
the 850 MHz and 1 GHz tiles and tops, both ECO'd tops, the recovered tile and
``dem_top_lp``.

Sign-off
--------

The tiles' netlists, DEFs and GDS come out of the same flow steps as in
release 1.3; their sign-off figures equal release 1.3's record rows. The tops'
figures moved, so the record rows of the five tops were renewed first. Each of
those runs had its own output folder and ran with ``--record`` and ``--only``
on the checks whose figures moved (``size,routing,power,slack``, then
``power`` once the tiles' runs existed, and ``placement``). Then each
configuration had one whole ``--release`` run, one at a time, which compared
every record row. The first whole run of ``dem_top`` came before the renewal
and failed only its record (setup +156.5 ps against the recorded +64.2 ps).
The first whole run of ``dem_top_g1000`` failed only its record on the cell
area of the top's own cells (1,440.2 um2 against 1,399.8 um2). Its run of
``dem_top_g1000_mute`` was stopped, and the ``placement`` figures of both
were renewed before the runs below.

===================  =================  ===========  ===========  ==========  =============
Configuration        Verdict            Setup (ps)   Hold (ps)    Power (mW)  Own cells um2
===================  =================  ===========  ===========  ==========  =============
dem_tile             PASS, 28 passed    +48.1        +5.3         14.109      3,530.8
dem_top              PASS, 30 passed    +156.5       +11.4        115.40      1,397.0
dem_top_mute         PASS, 31 passed    +155.2       +6.0         115.47      1,437.5
dem_tile_lp          PASS, 29 passed    +47.1        +5.6         11.883      3,477.0
dem_top_lp           PASS, 31 passed    +155.2       +6.0         97.66       1,437.5
dem_tile_g1000       PASS, 28 passed    +37.2        +4.2         16.221      3,443.5
dem_top_g1000        PASS, 30 passed    +58.0        +13.7        132.80      1,440.2
dem_top_g1000_mute   PASS, 31 passed    +18.7        +5.3         132.87      1,482.0
===================  =================  ===========  ===========  ==========  =============

Every verdict is from a whole run with ``--release``. DRC found no marker
outside the rules that stock blocks break, on 188 of the 936 windows of each
top and 36 of the 96 of each tile. The frozen check of ``dem_top_mute`` counts
369 cells added, 631 nets rerouted and no cell moved, removed or resized
(limits 450 and 800); that of ``dem_top_g1000_mute`` counts 386 and 606.
``dem_top_lp`` is ``dem_top_mute``'s netlist, DEF and database, so its frozen
check counts nothing.

The 1 GHz ECO'd top keeps +18.7 ps of setup, against +59.4 ps in release 1.3.
Its worst path runs from the port ``sample_ch3[12]`` through the channel's
forcing gate into ``u_sample_reg_ch3.q[12]``; the ECO stage had ended at
+4.2 ps on the router's own timing. The new top placed the sample logic of
that channel differently, and the ECO's gate beside the register was not
looked at further.

Own checks on the new layouts, each also on its bad input, all passed or
caught it:

==============================  ==================================  ==================================
Check                           850 MHz (top; ECO'd top)            1 GHz (top; ECO'd top)
==============================  ==================================  ==================================
flat timing, every mode         setup +48.0, hold +5.3 ps; same     setup +36.5, hold +4.2 ps; same
IR at 1.25 x peak               VDD 1.01, VDD_DEM 1.12, VSS 1.26 %  VDD 0.99, VDD_DEM 1.26, VSS 1.63 %
IR, ECO'd top                   VDD 1.03, others the same           VDD 1.00, others the same
final netlist equivalence       644 of 644; 644 of 644              644 of 644; 644 of 644
metal gaps, tile and tops       none                                none
==============================  ==================================  ==================================

``dem_top_lp``, with the recovered tile: flat timing setup +46.7 ps, hold
+6.2 ps; IR VDD 1.03 %, VDD_DEM 0.99 %, VSS 1.23 %; equivalence by the ECO'd
top's proof of the same netlist; metal gaps none. The reset, clamp, power-off
and mute runs, the scan shift of all 18 chains, the SLVT share, the top's
floorplan, UPF and clamp structure checks, and the views read back, passed at
both grades and for ``dem_top_lp``.
