Run 15: port buffers restored, ECO hold target
==============================================

Stage reached: GDS, then sign-off's slack, electrical and clocks checks,
which all passed. Runs 16 and 17 repeated it from the tree, after comment
edits, a timing report added at the tree stage and the repair call written
out in the scripts, and gave the same final reports to the last digit.
Sign-off read its feed nets only in part, which run 18 found and mended.

After repair at the tree stage, 41 switching ports had no buffer of their
own: most of the AXI4-Lite inputs and outputs and ``scan_in[4]`` to
``[6]``. Each got a ``BUFx4``, and none was lost in repair on the global
routes. The ECO found one hold endpoint under 6 ps on the extracted
layout, repaired hold to the 10 ps margin and routed the changed nets
again with no violation.

Sign-off's lines::

    PASS  electrical   13 of 13 items passed, 242 s
    PASS  slack        42 of 42 items passed, 244 s
    PASS  clocks       16 of 16 items passed, 834 s
    figures: period_ns=1.2412 setup_slack_ns=0.13769 hold_slack_ns=0.004411

The worst hold path is now a memory read at SS
(``u_count_mem/rd_out[52]`` to ``u_counters.read_word[52]``, +4.4 ps), and
at FF the insert-key register into the next flop of its scan chain
(+8.2 ps).

=================================  ==============  ==============
Figure                             Run 14          Run 15
=================================  ==============  ==============
Setup WNS, SS and FF (flow)        +120.5, +347.7  +139.7, +369.4
Hold WNS, SS and FF (flow)         +28.2, +7.1     +30.5, +14.3
Sign-off setup, func SS            +140.7 ps       +137.7 ps
Sign-off hold, worst               +2.4 ps         +4.4 ps
Sign-off port buffers              5 missing       passed
Global route, edges over           0               0
Router violations                  0               0
Hold buffers                       2,878 (2.92%)   4,387 (3.88%)
SLVT cells                         1.3%            1.3%
Memory offsets, SS                 98.0 to 102.2   97.7 to 101.4
Memory offsets, FF                 45.7 to 54.5    44.9 to 54.2
Insert key, SS and FF              50.1, 23.8      49.9, 23.8
core_clk insertion, spread (SS)    282.6, 25.9     283.1, 26.4
=================================  ==============  ==============

Not run here: sign-off's other checks (placement, routing, DRC, LVS,
drop, power and the rest), and the project's own clock, cell and skew
checks on this layout. The flow's own drop analysis in the final report
read 2.35% on VDD and 3.17% on VSS (20.0 mV), without the memories' added
power. That is over the 3% limit on VSS, and it is left to sign-off's drop
check, which feeds the grid otherwise.
