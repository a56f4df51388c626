Power breakdown of dem_tile
===========================

Written by scripts/power_breakdown.py from a sign-off run; not edited by hand.

Run build/so/power_tile_rel at the TT corner. Read from the run: power/instances.tsv, activity/activity.tcl, report.json and layout/export.tcl, whose 5 LEF files give the pin directions. Layout: build/so/power_tile_rel/layout/final.def and build/so/power_tile_rel/layout/final.v.
Toggles per cycle are toggles per second times the sclk period of 1.176 ns (850.3 MHz).
The design holds 26148 cells with power.

Totals
------

=============  =========  =================
Figure         report mW  instance table mW
=============  =========  =================
internal          6.2526             6.2526
switching         7.8306             7.8306
leakage           0.0257             0.0257
clock             0.8972             0.8972
sequential        3.0213             3.0213
combinational    10.1905            10.1905
total            14.1089            14.1089
=============  =========  =================

The instance table is +0.0000 % off the report (limit 0.1 %). Its clock, sequential and combinational figures are the cell classes below (clock buffers with clock gates, flops, the rest), while the report's groups come from the power analysis.

By unit
-------

Registers, clock tree cells, port buffers and cells with a hierarchical name go to their unit by name. Every other cell walks forward through logic and buffers to the registers, macro inputs and output ports it reaches, and its power is split among their units in proportion to the number of endpoints reached in each. An output port counts for the register or named cell behind its buffers, and the ports that unnamed logic drives form the row output ports. A walked cell is counted under the unit that holds its largest share.

==============================  ===========  ========  ============  =========  ========  =======
Unit                            named cells  named mW  walked cells  walked mW  total mW  share %
==============================  ===========  ========  ============  =========  ========  =======
element filters                        1065    1.8135          6438     2.0912    3.9047     27.7
pair compare                            630    0.7621         15542     7.2741    8.0362     57.0
rank select                              15    0.0375          1032     0.5502    0.5878      4.2
tie-break                               125    0.2364           257     0.0840    0.3204      2.3
coefficient bank                        282    0.0394           354     0.0694    0.1088      0.8
LSB delay                                24    0.0461            67     0.0360    0.0821      0.6
sample split                             32    0.0584            62     0.0162    0.0746      0.5
port registers                           15    0.0319            30     0.0119    0.0438      0.3
port buffers                             71    0.0574             0     0.0000    0.0574      0.4
clock tree                              106    0.8931             0     0.0000    0.8931      6.3
unattributed                              0    0.0000             1     0.0000    0.0000      0.0
fill, decap, tap, edge                33634    0.0000             0     0.0000    0.0000      0.0
total                                 35999    3.9758         23783    10.1331   14.1089    100.0
per element filter, mean of 15                                                    0.2603      1.8
==============================  ===========  ========  ============  =========  ========  =======

The per-filter row is not part of the total. The filters range from 0.2552 mW (g_element[2]) to 0.2722 mW (g_element[3]).

Unattributed: 1 cells reach no endpoint, and 0 cells have a walk cut by a loop (on a combinational loop or ahead of one).
Cells reaching nothing: _45060_ (TIELOx1_ASAP7_75t_L).

Combinational power by unit
---------------------------

Logic, repair, hold and port buffers (clock tree, registers and clock gates left out), split as above.

================  =====  ===========  ============  ==========  ========  ===========
Unit              cells  internal mW  switching mW  leakage mW  total mW  switching %
================  =====  ===========  ============  ==========  ========  ===========
element filters    6438       0.8594        1.2190      0.0128    2.0912         58.3
pair compare      15542       2.1747        5.0933      0.0061    7.2741         70.0
rank select        1032       0.1876        0.3623      0.0004    0.5502         65.8
tie-break           257       0.0281        0.0558      0.0001    0.0840         66.4
coefficient bank    354       0.0200        0.0493      0.0002    0.0694         71.0
LSB delay            67       0.0047        0.0313      0.0000    0.0360         86.9
sample split         62       0.0097        0.0065      0.0001    0.0162         39.9
port registers       30       0.0032        0.0087      0.0000    0.0119         73.4
port buffers         71       0.0149        0.0424      0.0001    0.0574         73.9
unattributed          1       0.0000        0.0000      0.0000    0.0000          0.0
total             23854       3.3022        6.8686      0.0197   10.1905         67.4
================  =====  ===========  ============  ==========  ========  ===========

By cell class
-------------

============================  =====  ===========  ============  ==========  ========  =======
Class                         cells  internal mW  switching mW  leakage mW  total mW  share %
============================  =====  ===========  ============  ==========  ========  =======
flops                          2176       2.6828        0.3328      0.0057    3.0213     21.4
clock gates                      12       0.0040        0.0000      0.0000    0.0041      0.0
clock buffers                   106       0.2636        0.6292      0.0003    0.8931      6.3
hold buffers                    153       0.0227        0.0094      0.0000    0.0320      0.2
repair buffers and inverters   3307       0.4874        3.7524      0.0077    4.2475     30.1
port buffers                     71       0.0149        0.0424      0.0001    0.0574      0.4
logic x1                      15520       1.9387        1.8406      0.0079    3.7872     26.8
logic x2                       4639       0.8158        0.9389      0.0038    1.7585     12.5
logic x3+                       164       0.0228        0.2849      0.0002    0.3079      2.2
fill, decap, tap, edge        33634       0.0000        0.0000      0.0000    0.0000      0.0
total                         59782       6.2526        7.8306      0.0257   14.1089    100.0
============================  =====  ===========  ============  ==========  ========  =======

Logic x1 includes the fractional sizes (xp33, xp5, xp67) and x2 the sizes above x1 and below x3. Repair buffers are those that placement and repair named (rebuffer, split, wire, max_*, load_slew); remapped logic (remap*) counts as logic.

==================  =====  ===========  ============  ==========  ========  =======
Logic by threshold  cells  internal mW  switching mW  leakage mW  total mW  share %
==================  =====  ===========  ============  ==========  ========  =======
logic RVT           15548       2.0786        1.7918      0.0012    3.8716     27.4
logic LVT            3532       0.5058        0.8707      0.0027    1.3792      9.8
logic SLVT           1243       0.1929        0.4019      0.0080    0.6027      4.3
==================  =====  ===========  ============  ==========  ========  =======

Switched wire by layer
----------------------

=====  ========  =========  =================  ================  ============
Layer   wire um  report um  switched um/cycle  switched share %  wire share %
=====  ========  =========  =================  ================  ============
M2      34520.4                       12908.5              16.8          16.0
M3      54218.8                       19614.4              25.5          25.1
M4      55788.4                       18593.6              24.1          25.9
M5      39419.0                       13894.5              18.0          18.3
M6      31849.6                       12023.6              15.6          14.8
total  215796.2                       77034.6             100.0         100.0
=====  ========  =========  =================  ================  ============

27915 routed nets read from the DEF, wire summed from the path segments with vias and patches left out. 0 nets have no driver in the netlist (0.0 um) and count as wire only.

===================  ==================  =============  =======  ======  =================
Net                         driver cell  toggles/cycle  wire um  fanout  switched um/cycle
===================  ==================  =============  =======  ======  =================
clknet_leaf_53_sclk  BUFx12_ASAP7_75t_L          2.000     84.5      37              168.9
clknet_3_0__f_sclk   BUFx12_ASAP7_75t_L          2.000     71.0       7              141.9
clknet_3_2__f_sclk   BUFx12_ASAP7_75t_L          2.000     70.7       8              141.4
clknet_3_1__f_sclk   BUFx12_ASAP7_75t_L          2.000     66.6       8              133.3
clknet_3_6__f_sclk    BUFx8_ASAP7_75t_L          2.000     62.6       8              125.3
clknet_1_0_0_sclk    BUFx12_ASAP7_75t_L          2.000     62.3       4              124.6
clknet_3_3__f_sclk   BUFx12_ASAP7_75t_L          2.000     60.5      10              120.9
clknet_1_1_0_sclk    BUFx12_ASAP7_75t_L          2.000     59.0       2              117.9
clknet_leaf_5_sclk    BUFx8_ASAP7_75t_L          2.000     58.4      27              116.9
clknet_0_sclk        BUFx12_ASAP7_75t_L          2.000     58.0       4              116.1
===================  ==================  =============  =======  ======  =================

The same for the nets that no clock-tree buffer drives and that drive no clock pin and no clock-tree buffer:

=======  ===================  =============  =======  ======  =================
Net              driver cell  toggles/cycle  wire um  fanout  switched um/cycle
=======  ===================  =============  =======  ======  =================
net4650   BUFx8_ASAP7_75t_SL          0.661    106.5      19               70.4
net3951   BUFx6f_ASAP7_75t_L          0.508    137.3      25               69.8
net4662   INVx6_ASAP7_75t_SL          0.638    107.4      20               68.6
net4414    BUFx5_ASAP7_75t_L          0.633    105.2      20               66.6
net3827   BUFx6f_ASAP7_75t_R          0.500    126.1      22               63.0
net70     INVx5_ASAP7_75t_SL          0.638     96.0      21               61.2
net3535   BUFx10_ASAP7_75t_R          0.494    122.5      32               60.5
net4050    BUFx2_ASAP7_75t_L          0.671     90.0       1               60.4
net3037   BUFx3_ASAP7_75t_SL          0.628     95.2      21               59.8
net3848  BUFx6f_ASAP7_75t_SL          0.459    129.7      31               59.6
=======  ===================  =============  =======  ======  =================

Largest shares
--------------

- pair compare (unit) 8.04 mW, 57.0 %
- repair buffers and inverters (cell class) 4.25 mW, 30.1 %
- element filters (unit) 3.90 mW, 27.7 %
- logic x1 (cell class) 3.79 mW, 26.8 %
