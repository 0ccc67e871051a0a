Run 18: feed nets named apart from their buffers
================================================

Stage reached: GDS, then sign-off's slack, electrical and clocks checks,
which all passed. This is the layout that the present scripts build: run
19, after comment edits in the settings, gave the same ``6_final.def`` and
``6_final.spef`` byte for byte.

The project's clock check on run 8's layout found that each feed and
offset buffer drove a net of its own name (``clock_feed_u_desc_bank3_1``,
for example). OpenSTA's SPEF reader then took nodes of those nets for pins
of the instances and dropped them, so the feed nets were only partly
annotated in every session that read the SPEF, sign-off's included. Each
buffer now drives a net named after it with ``_out`` added. The layout is
otherwise that of run 15, and the flow's own reports did not change,
since the router does not read the SPEF.

Sign-off's lines::

    PASS  electrical   13 of 13 items passed, 259 s
    PASS  slack        42 of 42 items passed, 261 s
    PASS  clocks       16 of 16 items passed, 824 s
    figures: period_ns=1.2412 setup_slack_ns=0.14963 hold_slack_ns=0.013981

The thin hold that sign-off read in runs 8, 14 and 15 on the memory reads
(+2.4 and +4.4 ps, ``u_count_mem/rd_out`` to ``u_counters.read_word``) came
from the unannotated feeds, which made the memory clocks look about 40 ps
early. With the feeds read in full, sign-off and the flow agree on hold to
2 ps, and the worst hold paths are ordinary flop-to-flop ones.

=================================  ==============  ==============
Sign-off figure                    Run 15          Run 18
=================================  ==============  ==============
Setup, func SS                     +137.7 ps       +149.6 ps
Hold, SS                           +4.4 ps         +32.4 ps
Hold, FF                           +8.2 ps         +14.0 ps
Worst hold path, FF                insert key to   frame-start
                                   its scan        synchronizer,
                                   neighbour       stage 1 to 2
Clock-pin slew at TT               25.7 ps         25.7 ps
Port registers off the mean        8.5 ps          8.5 ps
Port buffers                       passed          passed
=================================  ==============  ==============

Not run here: sign-off's other checks and the project's own checks on
this layout. The settings' reasons for the hold margins (10 ps in repair,
6 ps in the ECO) were written while the thin memory-read hold was taken
for real. They now rest on flat timing at the top level alone, which
reads a block's hold 4 to 6 ps worse, and they were kept.
