Run 2: clock tree without offsets
=================================

Stage reached: clock tree, no repair. Placement of run 1, memories' clock
pins taken off the net before the tree.

We built the trees alone to see where a memory could be hung for its
100 ps offset. The tree builder reported core_clk with a latency of 248.9
to 279.0 ps and 30.1 ps of skew, four to six levels deep. The clock port is
on the west edge, 69 um from the root buffer, and the first two levels
carry long wires:

=======================  ===========================  ===================
Net                      Driver place (um)            Arrival at SS
=======================  ===========================  ===================
``clknet_0``             73.0, 44.5                   87.1 ps
``clknet_1_0__f``        81.6, 67.5                   156.9 ps
level-3 nets             spread over the die          203 to 226 ps
leaf nets                next to the flops            264 to 270 ps
=======================  ===========================  ===================

A memory has to arrive about 157 ps after the edge at SS (258 ps mean less
100 ps). Only the root net arrives early enough, and it is 60 to 100 um
from the memory pins, so a pin hung on it directly gets the long stub and
the buffer on top.

Decision: try hanging each memory on a buffer of its own, driven from the
tree net that comes nearest the target (run 3).
