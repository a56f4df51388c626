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
