Sizing by filter length
=======================

The filter length L is the only free size of the tile. We synthesized the tile
at four lengths at the SS corner with LVT, RVT and SLVT cells, registers kept,
against the 1176 ps clock, before scan and placement.

=====  =========  =====  ==========  =====
L      instances  flops  area (um2)  SLVT
=====  =========  =====  ==========  =====
8      19,582     2,023  2,291       11.4%
10     21,860     2,146  2,540       8.7%
12     23,039     2,239  2,683       14.3%
14     24,140     2,317  2,817       13.1%
=====  =========  =====  ==========  =====

Each tap costs about 570 instances rather than the 430 we planned, but the
comparison array is smaller than the plan counted, so even L = 14 stays under
the planned 26,000 instances. We set L = 14, the length nearest the plan. The
flow's own synthesis at L = 14 (with its layout constraints) gives 24,372
instances and 2,332 flops, and the placed tile holds about 28,100 cells once
taps, port buffers, the clock tree and repair are added.

The top was synthesized with the tile as a black box: 9,014 instances of its
own, against 12,000 planned, because the store is 1,472 flops and the control
is small. Neither level is padded. The coefficient store holds
8 x (12 x 14 + 16) = 1,472 bits, under the 2,000 allowed.

Not run: synthesis at L = 9, 11 and 13, which lie between the measured points.

Length by placed instances
--------------------------

The specified size is in placed instances, and L = 14 was set on the
synthesized count. Its final tile held 28,401 placed instances, and the design
241,239, about 10% over the specified 220,000. We placed the tile at L = 10 and
L = 12 through global placement, scan stitching, port buffers and placement
repair, in the L = 14 flow (outline sized from the synthesized area then).
Taps are counted apart, as sign-off does.

=====  ===========  ===========  =====  ===================  =========================
L      synthesized  placed       taps   placed area (um2)    final placed instances
=====  ===========  ===========  =====  ===================  =========================
10     22,778       25,927       970    3,509                26,148 (this layout)
12     23,339       26,621       991    3,640                about 26,950 (estimate)
14     24,372       27,640       1,012  3,793                28,401 (previous layout)
=====  ===========  ===========  =====  ===================  =========================

Placed area includes the taps. From placement to the final layout the L = 10
tile gains 334 instances (the clock tree and 153 hold buffers), and the L = 12
estimate adds the same. L = 10 is the length nearest the specified 26,000, and
the design then comes to 8 x 26,148 + 10,269 = 219,453 placed instances. The
coefficient store shrinks to 8 x (12 x 10 + 16) = 1,088 bits.

The L = 12 row was not taken past placement, and no length between the three
was placed.
