1 GHz grade
===========

The 1 GHz grade takes the released 850 MHz design to a 1.000 ns sclk in the
same outline. Its budgets are derived in the specification (section 1 GHz
speed grade). This record follows the grade's runs from the probe of the
released layouts to sign-off, one violation class at a time.

Probe of the released layouts
-----------------------------

The released tile and top were timed at 1.000 ns with the grade's constraints
and configurations of their own (``runs/probe``), before any layout of the
grade.

==========================  ===============  =================================================
Path                        Slack at 1 GHz   Start and end
==========================  ===============  =================================================
tile, func, SS (sign-off)   -127.9 ps        ``g_element[0].u_filter.history[6]`` to
                                             ``g_element[0].u_filter.sum_h1[14]``,
                                             415 of 4,364 endpoints
tile stage Q                -135.0 ps        same path, on the flow's extraction
tile stage C                -72.7 ps         ``u_select.decision[0]`` to
                                             ``u_compare.g_row[0].g_pair[8].pair_less[2]``
tile stage V                -71.5 ps         ``u_select.decision[2]`` to ``decision[3]``
top, func, SS (sign-off)    -111.8 ps        ``u_loader.word[0]`` to ``u_loader.coef_data[3]``,
                                             13 endpoints
==========================  ===============  =================================================

The stage Q path is a carry-save tree of 22 full adders with a ripple carry,
mostly LVT, and 68% of the released tile is RVT. The decision was to
synthesize the grade with RVT barred and at high effort, and to restructure
nothing (specification, section Budgets).

Setup
-----

Attempt 1 (synthesis without RVT, high effort, the released flow on the
grade's constraints). Synthesis gave 22,257 cells, 14.1% SLVT, and met
1.000 ns by its layout estimate with 14 ps to spare. The tile then met setup
at every stage of the flow:

=================  ===========  ===========  ===========  ===========
tile stage         placed       clock tree   global       final
                                             route
=================  ===========  ===========  ===========  ===========
attempt 1          +52.3 ps     +23.8 ps     +16.4 ps     +28.6 ps
attempt 2          +36.2 ps     +22.2 ps     +18.5 ps     +25.7 ps
=================  ===========  ===========  ===========  ===========

Worst paths of the final tile of attempt 2, by stage (flow): Q +25.7 ps
(``u_bank.taps[108]`` to ``g_element[2].u_filter.sum_h1[14]``), C +41.8 ps
(``u_select.decision[9]`` to ``u_compare.g_row[5].g_pair[9].pair_less[0]``),
V +74.0 ps (``decision[7]`` to ``decision[14]``). Sign-off read the same stage
Q path at +37.2 ps.

The first top on the attempt 1 tile read -39.3 ps after the clock tree, all of
it on ``scan_en`` to the test enable of four tile clock gates in the flow's
constraints, where ``scan_en`` is free. The path carries data only in shift,
which sign-off times on tclk, and repair took it to -3.9 ps at routing and
+34.6 ps after the ECO. The top on the attempt 2 tile read +51.9 ps placed,
-9.0 ps after the tree on the same ``scan_en`` paths, +40.1 ps routed and
+49.1 ps after the ECO. Sign-off read +60.9 ps, from the loader's channel
register to its coefficient data register, the path group that the probe had
seen 111.8 ps short (there from the word counter).

IR drop
-------

The attempt 1 tile failed only the tile's IR share, on VSS: 0.433% against
0.4% (3.03 mV at ``clkbuf_leaf_46_sclk``, at (72.95, 40.50) um), with 16.27 mW
at the workload. The worst cells sat in the rows just above the notch. Between
the notch's top (38.88 um) and the next M6 pair (43.71 um) the rows were fed
through M5 from above only, since the pair below falls in the notch. The same
spot read 1.77 mV at 850 MHz.

Attempt 2 added one M6 pair at 39.5 um across the tile (the grade's flow
script, before the grid is built). The tile's drop fell to 0.305% (2.14 mV),
and the top's shares passed as well.

Hold
----

Hold repair kept its 3 ps margin. The faster cells of the grade brought more
hold buffers (instances named ``hold*`` in the final netlists):

=======================  ===========  ===========
hold buffers             850 MHz      1 GHz
=======================  ===========  ===========
tile                     153          174
top's own                267          342
=======================  ===========  ===========

Sign-off of the tile read +4.2 ps hold at FF, on
``g_element[7].u_filter.sum_h12[3]`` to ``sum_h2[4]`` (850 MHz: +5.3 ps).

Slew, capacitance and DRC
-------------------------

Neither level broke a slew, capacitance or fanout limit, and the DRC deck found
nothing on its sampled windows at either level. No run of the grade needed a
repair of these classes.

Results
-------

The figures below are from the sign-off runs with ``--record`` of attempt 2.

===========================  ===================  ===================
figure                       850 MHz (1.0)        1 GHz
===========================  ===================  ===================
tile setup, func, SS         +48.1 ps             +37.2 ps
tile hold, FF                +5.3 ps              +4.2 ps
tile cell area, L share      3,560 um2, 52.3%     3,473 um2, 51.1%
tile power at the workload   14.11 mW             16.22 mW
tile IR drop                 0.273%               0.305%
tile SLVT share              7.23%                16.42%
top setup, func, SS          +64.2 ps             +60.9 ps
top hold, FF                 +2.9 ps (shift)      +9.0 ps (shift)
top power, with the tiles    115.41 mW            132.73 mW
top IR drop, worst rail      0.805% (VSS)         1.052% (VSS)
===========================  ===================  ===================

Flat timing of both levels (registers, the tiles' netlists and parasitics in
every instance, ``make GRADE=g1000 flat-timing``):

=========  ================  ================
mode       SS setup / hold   FF setup / hold
=========  ================  ================
func       +36.5 / +20.8 ps  +440.8 / +4.2 ps
shift      +8,401.8 / +20.8  +9,183.4 / +4.2
tiles_off  +60.5 / +34.1 ps  +495.6 / +11.6 ps
=========  ================  ================

The same check with sclk cut to 600 ps failed as it must (func SS setup
-363.5 ps).

The top's sign-off counts each tile with the power of the tile's own run only
once that run has passed on the same GDS. Its first whole run started before
the tile's, read no tile power (2.96 mW in all) and an IR drop without the
tiles' current, and failed the check ``levels``; the run with ``--record`` was
started after the tile had signed off.

The grade's layout flow gives the 1 GHz tile back 13,952 RVT cells (55%),
since placement's resizing moves cells with slack to RVT, against none in the
synthesized netlist. Every stage still meets timing at sign-off, and the SLVT
share stays under its budget of 18%.

What failed or went unchecked is listed in the README's known limits. In
release 1.1 the top bench expected the 850 MHz sequencer counts, so its srst
and pmic runs failed on the grade and stood in ``tb/pending``. The bench now
takes the grade's counts (run record 1 GHz top bench counts).

Release 1.1
-----------

``make signoff`` on a fresh checkout of commit 47483c5 (empty ``build/``, 125
minutes) rebuilt both grades and gave SIGNOFF PASS for dem_tile (28 passed),
dem_top (30) and dem_tile_g1000 (28), each with its record rows compared, and
SIGNOFF OPEN for dem_top_g1000 (26 passed, open: bench, coverage, mutants,
gatesim). Every own check of both grades passed and caught its bad input, and
every figure above came out equal. With ``--release``, each in a run of its
own, the first three passed, and dem_top_g1000 failed on its four open checks,
since a release allows none.

Release 1.1.1
-------------

Release 1.1.1 changed no target, budget or layout setting. The top bench takes
the grade's sequencer counts (run record 1 GHz top bench counts), one
sequencer source serves both grades with its counts set by macros, and each
grade's constraint folders and tile grid setting stand in a settings file that
the stage scripts read, with no command redefined. Before the clean build, the
synthesized netlists of both levels and both grades, and the floorplan DEFs of
the tile and top of both grades, were compared with those of release 1.1 and
found identical byte for byte.

``make signoff SIGNOFF_FLAGS=--release`` on a fresh checkout of commit 29ae15c
(empty ``build/``, 178 minutes, while a CI dry run shared the machine for its
first 24) ran ``signoff run --release`` on each configuration in a run of its
own and gave SIGNOFF PASS for all four, with record rows compared::

    SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dem_tile_g1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dem_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 1 GHz top's bench passed 16 of 16 items, gate simulation 22 of 22,
coverage 3 of 3 (lines 99.1%, branches 99.1%) and mutants 2 of 2 (93.3% caught,
100% of the control draw), with the same two survivors as the 850 MHz top
(Design review, section Mutants that no input shows). Every own
check of both grades passed and caught its bad input. The final netlists and
DEFs of all four configurations are the same files as in release 1.1, and
every sign-off figure that both releases report is equal, so the 850
MHz record rows stand unedited.
