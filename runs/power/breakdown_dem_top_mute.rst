Power breakdown of dem_top
==========================

Written by scripts/power_breakdown.py from a sign-off run; not edited by hand.

Run build/signoff/dem_top_mute at the TT corner. Read from the run: power/instances.tsv, activity/activity.tcl, report.json and layout/export.tcl, whose 6 LEF files give the pin directions. Layout: build/signoff/dem_top_mute/layout/final.def and build/signoff/dem_top_mute/layout/final.v.
Toggles per cycle are toggles per second times the sclk period of 1.176 ns (850.3 MHz).
The 8 macros (dem_tile) are not broken down; the report puts 112.8716 mW in them. Everything below is the top's own 10626 cells.

Totals
------

=============  =========  =================
Figure         report mW  instance table mW
=============  =========  =================
internal          1.4530             1.4530
switching         1.1272             1.1272
leakage           0.0113             0.0113
clock             0.7553             0.7525
sequential        0.9146             0.9146
combinational     0.9216             0.9244
macros          112.8716
total           115.4631
own cells         2.5915             2.5915
=============  =========  =================

The instance table is +0.0000 % off the report (limit 0.1 %). Its clock, sequential and combinational figures are the cell classes below (clock buffers with clock gates, flops, the rest), while the report's groups come from the power analysis.

By unit
-------

Registers, clock tree cells, port buffers and cells with a hierarchical name go to their unit by name. Every other cell walks forward through logic and buffers to the registers, macro inputs and output ports it reaches, and its power is split among their units in proportion to the number of endpoints reached in each. An output port counts for the register or named cell behind its buffers, and the ports that unnamed logic drives form the row output ports. A walked cell is counted under the unit that holds its largest share.

======================  ===========  ========  ============  =========  ========  =======
Unit                    named cells  named mW  walked cells  walked mW  total mW  share %
======================  ===========  ========  ============  =========  ========  =======
sample port registers           128    0.2558           246     0.0893    0.3452     13.3
DAC port registers              216    0.3008           603     0.0545    0.3553     13.7
tile clock gates                  8    0.0127             9     0.0001    0.0128      0.5
clamps                          232    0.0315            65     0.0000    0.0315      1.2
tile macro inputs                 0    0.0000           912     0.4291    0.4291     16.6
coefficient store              1088    0.1357          3197     0.0049    0.1405      5.4
coefficient loader               61    0.0632           945     0.0042    0.0674      2.6
APB slave                        48    0.0062          1121     0.0035    0.0097      0.4
clock-domain crossing           138    0.1004           382     0.0030    0.1034      4.0
power sequencer                  34    0.0357           181     0.0023    0.0380      1.5
channel mute                    357    0.0512            13     0.0000    0.0512      2.0
clock muxes                       4    0.0045             0     0.0000    0.0045      0.2
reset synchronizers               6    0.0025             3     0.0000    0.0025      0.1
output ports                      0    0.0000            16     0.0002    0.0002      0.0
port buffers                    386    0.2606             0     0.0000    0.2606     10.1
clock tree                      227    0.7398             0     0.0000    0.7398     28.5
unattributed                      0    0.0000             0     0.0000    0.0000      0.0
fill, decap, tap, edge        46691    0.0000             0     0.0000    0.0000      0.0
tile macros                       8    0.0000             0     0.0000    0.0000      0.0
total                         49632    2.0004          7693     0.5911    2.5915    100.0
======================  ===========  ========  ============  =========  ========  =======

Unattributed: 0 cells reach no endpoint, and 0 cells have a walk cut by a loop (on a combinational loop or ahead of one).

Combinational power by unit
---------------------------

Logic, repair, hold and port buffers (clock tree, registers and clock gates left out), split as above.

=====================  =====  ===========  ============  ==========  ========  ===========
Unit                   cells  internal mW  switching mW  leakage mW  total mW  switching %
=====================  =====  ===========  ============  ==========  ========  ===========
sample port registers    246       0.0318        0.0568      0.0007    0.0893         63.6
DAC port registers       603       0.0266        0.0262      0.0017    0.0545         48.0
tile clock gates           9       0.0000        0.0000      0.0001    0.0001          4.5
clamps                   297       0.0219        0.0096      0.0001    0.0315         30.3
tile macro inputs        912       0.1074        0.3204      0.0014    0.4291         74.6
coefficient store       3197       0.0009        0.0032      0.0008    0.0049         65.0
coefficient loader       945       0.0010        0.0026      0.0006    0.0042         62.8
APB slave               1121       0.0009        0.0022      0.0004    0.0035         64.3
clock-domain crossing    382       0.0007        0.0022      0.0001    0.0030         72.5
power sequencer          181       0.0012        0.0010      0.0002    0.0023         41.5
channel mute             340       0.0251        0.0116      0.0002    0.0368         31.4
clock muxes                4       0.0016        0.0028      0.0000    0.0045         63.8
reset synchronizers        5       0.0000        0.0000      0.0000    0.0000          6.8
output ports              16       0.0000        0.0001      0.0000    0.0002         65.9
port buffers             386       0.0549        0.2054      0.0002    0.2606         78.8
total                   8644       0.2740        0.6440      0.0064    0.9244         69.7
=====================  =====  ===========  ============  ==========  ========  ===========

By cell class
-------------

============================  =====  ===========  ============  ==========  ========  =======
Class                         cells  internal mW  switching mW  leakage mW  total mW  share %
============================  =====  ===========  ============  ==========  ========  =======
flops                          1747       0.8295        0.0806      0.0045    0.9146     35.3
clock gates                       8       0.0073        0.0054      0.0000    0.0127      0.5
clock buffers                   227       0.3422        0.3972      0.0004    0.7398     28.5
hold buffers                    305       0.0085        0.0057      0.0000    0.0142      0.5
repair buffers and inverters   2098       0.1094        0.3182      0.0051    0.4327     16.7
port buffers                    386       0.0549        0.2054      0.0002    0.2606     10.1
logic x1                       4500       0.0070        0.0247      0.0006    0.0323      1.2
logic x2                       1308       0.0936        0.0889      0.0004    0.1829      7.1
logic x3+                        47       0.0005        0.0012      0.0000    0.0017      0.1
fill, decap, tap, edge        46691       0.0000        0.0000      0.0000    0.0000      0.0
tile macros                       8       0.0000        0.0000      0.0000    0.0000      0.0
total                         57325       1.4530        1.1272      0.0113    2.5915    100.0
============================  =====  ===========  ============  ==========  ========  =======

Logic x1 includes the fractional sizes (xp33, xp5, xp67) and x2 the sizes above x1 and below x3. Repair buffers are those that placement and repair named (rebuffer, split, wire, max_*, load_slew); remapped logic (remap*) counts as logic.

==================  =====  ===========  ============  ==========  ========  =======
Logic by threshold  cells  internal mW  switching mW  leakage mW  total mW  share %
==================  =====  ===========  ============  ==========  ========  =======
logic RVT            5523       0.0921        0.1016      0.0005    0.1941      7.5
logic LVT             288       0.0069        0.0095      0.0002    0.0166      0.6
logic SLVT             44       0.0022        0.0036      0.0004    0.0062      0.2
==================  =====  ===========  ============  ==========  ========  =======

Switched wire by layer
----------------------

=====  ========  =========  =================  ================  ============
Layer   wire um  report um  switched um/cycle  switched share %  wire share %
=====  ========  =========  =================  ================  ============
M2      25700.6    25700.6             3654.2              12.1          16.3
M3      24018.7    24018.7             3296.0              10.9          15.2
M4      43653.9    43653.9             6074.2              20.1          27.7
M5      17340.3    17340.3             4589.4              15.2          11.0
M6      33431.2    33431.2             8151.6              27.0          21.2
M7      13424.6    13424.6             4429.5              14.7           8.5
total  157569.4   157569.4            30194.8             100.0         100.0
=====  ========  =========  =================  ================  ============

11063 routed nets read from the DEF, wire summed from the path segments with vias and patches left out. 0 nets have no driver in the netlist (0.0 um) and count as wire only.

=======================  ==================  =============  =======  ======  =================
Net                             driver cell  toggles/cycle  wire um  fanout  switched um/cycle
=======================  ==================  =============  =======  ======  =================
clknet_11_3_0__01948_    BUFx12_ASAP7_75t_L          2.000     89.6       2              179.2
clknet_13_7__f__01948_   BUFx12_ASAP7_75t_L          2.000     87.9       4              175.8
clknet_11_4_0__01948_     BUFx8_ASAP7_75t_L          2.000     82.5       4              165.0
clknet_13_11__f__01948_  BUFx12_ASAP7_75t_L          2.000     82.0       3              163.9
clknet_6_0_0__01948_     BUFx12_ASAP7_75t_L          2.000     71.1       2              142.3
clknet_12_9__f__01948_    BUFx8_ASAP7_75t_L          2.000     66.3       2              132.6
clknet_leaf_3__01948_     BUFx8_ASAP7_75t_L          2.000     65.3       2              130.6
clknet_leaf_0__01948_     BUFx8_ASAP7_75t_L          2.000     64.5       2              129.1
clknet_5_2_0__01948_      BUFx8_ASAP7_75t_L          2.000     63.2       1              126.5
clknet_11_1_0__01948_     BUFx4_ASAP7_75t_L          2.000     62.8       2              125.7
=======================  ==================  =============  =======  ======  =================

The same for the nets that no clock-tree buffer drives and that drive no clock pin and no clock-tree buffer:

=======  ==================  =============  =======  ======  =================
Net             driver cell  toggles/cycle  wire um  fanout  switched um/cycle
=======  ==================  =============  =======  ======  =================
sclk                   port          2.000     30.1       1               60.2
net2379  BUFx4f_ASAP7_75t_R          0.524     89.5       1               46.9
net2364   BUFx4_ASAP7_75t_R          0.500     92.4       1               46.2
net2321  BUFx6f_ASAP7_75t_R          0.494     93.5       1               46.2
net2332  BUFx6f_ASAP7_75t_R          0.490     93.6       1               45.9
net2343  BUFx6f_ASAP7_75t_R          0.519     87.8       1               45.6
net2380  BUFx4f_ASAP7_75t_R          0.517     88.2       1               45.6
net2378   BUFx5_ASAP7_75t_R          0.499     89.1       1               44.4
net2345  BUFx6f_ASAP7_75t_R          0.512     86.3       1               44.2
net2299   BUFx4_ASAP7_75t_R          0.492     89.5       1               44.1
=======  ==================  =============  =======  ======  =================

Largest shares
--------------

- flops (cell class) 0.91 mW, 35.3 %
- clock tree (unit) 0.74 mW, 28.5 %
- clock buffers (cell class) 0.74 mW, 28.5 %
- repair buffers and inverters (cell class) 0.43 mW, 16.7 %
