Power breakdown of dem_tile
===========================

Written by scripts/power_breakdown.py from a sign-off run; not edited by hand.

Run build/signoff/dem_tile_lp at the TT corner. Read from the run: power/instances.tsv, activity/activity.tcl, report.json and layout/export.tcl, whose 5 LEF files give the pin directions. Layout: build/signoff/dem_tile_lp/layout/final.def and build/signoff/dem_tile_lp/layout/final.v.
Toggles per cycle are toggles per second times the sclk period of 1.176 ns (850.3 MHz).
The design holds 25433 cells with power.

Totals
------

=============  =========  =================
Figure         report mW  instance table mW
=============  =========  =================
internal          5.2804             5.2804
switching         6.5910             6.5910
leakage           0.0111             0.0111
clock             0.8008             0.8008
sequential        2.8642             2.8642
combinational     8.2175             8.2175
total            11.8826            11.8826
=============  =========  =================

The instance table is +0.0000 % off the report (limit 0.1 %). Its clock, sequential and combinational figures are the cell classes below (clock buffers with clock gates, flops, the rest), while the report's groups come from the power analysis.

By unit
-------

Registers, clock tree cells, port buffers and cells with a hierarchical name go to their unit by name. Every other cell walks forward through logic and buffers to the registers, macro inputs and output ports it reaches, and its power is split among their units in proportion to the number of endpoints reached in each. An output port counts for the register or named cell behind its buffers, and the ports that unnamed logic drives form the row output ports. A walked cell is counted under the unit that holds its largest share.

==============================  ===========  ========  ============  =========  ========  =======
Unit                            named cells  named mW  walked cells  walked mW  total mW  share %
==============================  ===========  ========  ============  =========  ========  =======
element filters                        1065    1.7456          6890     1.8711    3.6167     30.4
pair compare                            630    0.7173         14355     5.6948    6.4121     54.0
rank select                              15    0.0281          1133     0.4215    0.4497      3.8
tie-break                               125    0.2118           233     0.0714    0.2833      2.4
coefficient bank                        282    0.0349           324     0.0498    0.0846      0.7
LSB delay                                24    0.0437            68     0.0311    0.0748      0.6
sample split                             32    0.0565            55     0.0124    0.0689      0.6
port registers                           15    0.0309            35     0.0084    0.0393      0.3
port buffers                             71    0.0569             0     0.0000    0.0569      0.5
clock tree                               80    0.7964             0     0.0000    0.7964      6.7
unattributed                              0    0.0000             1     0.0000    0.0000      0.0
fill, decap, tap, edge                27573    0.0000             0     0.0000    0.0000      0.0
total                                 29912    3.7220         23094     8.1606   11.8826    100.0
per element filter, mean of 15                                                    0.2411      2.0
==============================  ===========  ========  ============  =========  ========  =======

The per-filter row is not part of the total. The filters range from 0.2354 mW (g_element[11]) to 0.2457 mW (g_element[1]).

Unattributed: 1 cells reach no endpoint, and 0 cells have a walk cut by a loop (on a combinational loop or ahead of one).
Cells reaching nothing: _44870_ (TIELOx1_ASAP7_75t_L).

Combinational power by unit
---------------------------

Logic, repair, hold and port buffers (clock tree, registers and clock gates left out), split as above.

================  =====  ===========  ============  ==========  ========  ===========
Unit              cells  internal mW  switching mW  leakage mW  total mW  switching %
================  =====  ===========  ============  ==========  ========  ===========
element filters    6890       0.7435        1.1206      0.0071    1.8711         59.9
pair compare      14355       1.5638        4.1284      0.0025    5.6948         72.5
rank select        1133       0.1364        0.2849      0.0003    0.4215         67.6
tie-break           233       0.0219        0.0494      0.0001    0.0714         69.2
coefficient bank    324       0.0115        0.0382      0.0001    0.0498         76.7
LSB delay            68       0.0046        0.0266      0.0000    0.0311         85.3
sample split         55       0.0073        0.0051      0.0000    0.0124         41.0
port registers       35       0.0021        0.0064      0.0000    0.0084         75.3
port buffers         71       0.0150        0.0419      0.0001    0.0569         73.6
unattributed          1       0.0000        0.0000      0.0000    0.0000          0.0
total             23165       2.5060        5.7014      0.0101    8.2175         69.4
================  =====  ===========  ============  ==========  ========  ===========

By cell class
-------------

============================  =====  ===========  ============  ==========  ========  =======
Class                         cells  internal mW  switching mW  leakage mW  total mW  share %
============================  =====  ===========  ============  ==========  ========  =======
flops                          2176       2.5420        0.3215      0.0007    2.8642     24.1
clock gates                      12       0.0044        0.0000      0.0000    0.0045      0.0
clock buffers                    80       0.2279        0.5682      0.0003    0.7964      6.7
hold buffers                     46       0.0072        0.0029      0.0000    0.0100      0.1
repair buffers and inverters   2935       0.2365        2.8901      0.0027    3.1293     26.3
port buffers                     71       0.0150        0.0419      0.0001    0.0569      0.5
logic x1                      16978       1.9064        1.8726      0.0049    3.7838     31.8
logic x2                       2991       0.3274        0.6734      0.0023    1.0030      8.4
logic x3+                       144       0.0136        0.2207      0.0003    0.2345      2.0
fill, decap, tap, edge        27573       0.0000        0.0000      0.0000    0.0000      0.0
total                         53006       5.2804        6.5910      0.0111   11.8826    100.0
============================  =====  ===========  ============  ==========  ========  =======

Logic x1 includes the fractional sizes (xp33, xp5, xp67) and x2 the sizes above x1 and below x3. Repair buffers are those that placement and repair named (rebuffer, split, wire, max_*, load_slew); remapped logic (remap*) counts as logic.

==================  =====  ===========  ============  ==========  ========  =======
Logic by threshold  cells  internal mW  switching mW  leakage mW  total mW  share %
==================  =====  ===========  ============  ==========  ========  =======
logic RVT           16024       1.7766        1.7698      0.0012    3.5476     29.9
logic LVT            3596       0.4198        0.8459      0.0028    1.2684     10.7
logic SLVT            493       0.0510        0.1509      0.0034    0.2053      1.7
==================  =====  ===========  ============  ==========  ========  =======

Switched wire by layer
----------------------

=====  ========  =========  =================  ================  ============
Layer   wire um  report um  switched um/cycle  switched share %  wire share %
=====  ========  =========  =================  ================  ============
M2      29855.9    29855.9            10925.0              17.3          16.3
M3      48543.0    48543.0            16645.8              26.4          26.5
M4      47398.0    47398.0            15421.7              24.4          25.9
M5      32227.2    32227.2            10746.9              17.0          17.6
M6      25100.9    25100.9             9393.3              14.9          13.7
total  183125.0   183125.0            63132.7             100.0         100.0
=====  ========  =========  =================  ================  ============

27130 routed nets read from the DEF, wire summed from the path segments with vias and patches left out. 0 nets have no driver in the netlist (0.0 um) and count as wire only.

===================  ==================  =============  =======  ======  =================
Net                         driver cell  toggles/cycle  wire um  fanout  switched um/cycle
===================  ==================  =============  =======  ======  =================
clknet_0_sclk        BUFx12_ASAP7_75t_L          2.000    123.8       7              247.6
clknet_1_0__f_sclk   BUFx12_ASAP7_75t_L          2.000    112.8      11              225.7
clknet_1_1__f_sclk   BUFx12_ASAP7_75t_L          2.000     99.7      16              199.4
clknet_leaf_1_sclk   BUFx12_ASAP7_75t_L          2.000     85.5      15              171.1
clknet_leaf_2_sclk   BUFx12_ASAP7_75t_L          2.000     85.1       9              170.3
clknet_leaf_49_sclk  BUFx12_ASAP7_75t_L          2.000     70.9      41              141.7
clknet_leaf_15_sclk  BUFx12_ASAP7_75t_L          2.000     70.7      38              141.4
clknet_leaf_50_sclk  BUFx12_ASAP7_75t_L          2.000     68.3      43              136.7
clknet_leaf_0_sclk   BUFx12_ASAP7_75t_L          2.000     67.1      11              134.3
clknet_leaf_24_sclk  BUFx12_ASAP7_75t_L          2.000     63.1      43              126.2
===================  ==================  =============  =======  ======  =================

The same for the nets that no clock-tree buffer drives and that drive no clock pin and no clock-tree buffer:

=======  ==================  =============  =======  ======  =================
Net             driver cell  toggles/cycle  wire um  fanout  switched um/cycle
=======  ==================  =============  =======  ======  =================
net2679   BUFx5_ASAP7_75t_L          0.661     99.3      31               65.6
_03071_   INVx5_ASAP7_75t_L          0.652     98.0      22               63.9
net3967  BUFx2_ASAP7_75t_SL          0.636     96.6       1               61.5
net2715  BUFx4f_ASAP7_75t_L          0.638     92.7      25               59.1
net3423   BUFx2_ASAP7_75t_L          0.671     87.1       1               58.4
net4510   BUFx2_ASAP7_75t_L          0.633     86.5       1               54.8
_06682_   INVx8_ASAP7_75t_L          0.638     85.9      34               54.7
net4514  BUFx6f_ASAP7_75t_L          0.671     81.4      18               54.6
net1122   INVx6_ASAP7_75t_R          0.515    105.6      23               54.3
net4511   BUFx2_ASAP7_75t_L          0.638     84.3       1               53.8
=======  ==================  =============  =======  ======  =================

Largest shares
--------------

- pair compare (unit) 6.41 mW, 54.0 %
- logic x1 (cell class) 3.78 mW, 31.8 %
- element filters (unit) 3.62 mW, 30.4 %
- repair buffers and inverters (cell class) 3.13 mW, 26.3 %
