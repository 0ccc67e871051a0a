Run 14: M6 capacity over the bank row
=====================================

Stage reached: GDS, then sign-off's slack, electrical and clocks checks.
Tree and netlist of run 13. Global routing holds back a quarter of every
layer, as the platform does, except M6, which keeps a tenth back.

The overflow of runs 8 to 13 always sat inside bank 2's east edge on M6,
the one horizontal layer over the memories (their obstructions cover M1
to M4), and the router already leaves out the M6 tracks under the supply
straps. We tried the change on a copy of run 13's tree first (18 s): no
pass of global routing left an edge over. The full run then gave::

    M6              519507        135995           26.18%             0 /  0 /  0
    Total          3160513        684186           21.65%             0 /  0 /  0

and the detailed router closed with no violation.

Sign-off passed slack (setup +140.7 ps at func SS, hold +2.4 ps at FF)
and clocks (clock-pin slew 25.6 ps at TT, every port register within
9 ps of its tree's mean), and failed electrical::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: axil_awaddr[6], axil_awaddr[7], axil_awvalid, axil_bready, axil_wdata[13]

On the new netlist placement had already left ``axil_awvalid`` and
``axil_bready`` without a buffer, and repair after the tree folded the
buffers of the other three into rebuilt logic although they were
dont_touch. The worst hold path at sign-off ran from the insert-key
register to the next flop of its scan chain
(``u_intake.c2_desc[22]`` to ``u_intake.c2_desc[56]/SI``), where the flow
had read +7.1 ps.

=================================  ==============  ==============
Figure                             Run 13          Run 14
=================================  ==============  ==============
Global route, edges over           2               0
Setup WNS, SS and FF               +138.1, +369.8  +120.5, +347.7
Hold WNS, SS and FF                +21.4, +6.9     +28.2, +7.1
Sign-off setup, hold               not run         +140.7, +2.4 ps
Memory offsets, SS                 97.9 to 102.6   98.0 to 102.2
Memory offsets, FF                 46.0 to 54.7    45.7 to 54.5
Insert key, SS and FF              49.6, 23.2      50.1, 23.8
Hold buffers                       2.87%           2.92%
=================================  ==============  ==============

Decisions for run 15: after repair the tree stage puts a buffer on every
switching port that has none, and checks again after global routing. The
ECO repairs hold wherever the extracted layout keeps less than 6 ps, since
sign-off read hold up to 5 ps below the flow.
