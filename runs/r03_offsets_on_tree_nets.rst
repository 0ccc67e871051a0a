Run 3: offsets hung on tree nets
================================

Stage reached: clock tree with repair. Each memory and the insert-key
register got one buffer beside its pins, driven from the tree net whose
arrival at SS came nearest the target.

Only three of the seven memories came within 15 ps of the plan, and the
flop tree moved under them. The mean at the flops was 257.7 ps when the
targets were set and 277.9 ps in the end, because the stubs from
``clknet_1_0__f`` and ``clknet_leaf_1`` to the bank row loaded nets that
feed half of the tree. From ``4_cts_clock.rpt``::

    core_clk flops  10884  mean  277.9  earliest  264.5  latest  315.2  spread  50.7  insertion  337.0 ps
    offset u_desc_bank3   pins   1  arrival  228.1  early by   49.8 ps (plan 100 at the slow corner)
    offset u_list_mem     pins   2  arrival  178.3  early by   99.6 ps (plan 100 at the slow corner)

==========================  ===============  ==============
Figure                      Run 2            Run 3
==========================  ===============  ==============
Mean at the flops, SS       257.7 ps         277.9 ps
Spread at the flops, SS     30.1 ps          50.7 ps
Memory offsets, SS          none             49.8 to 99.6 ps
Insert-key offset, SS       none             55.1 ps
Hold buffers                none             1,849 (1.84%)
==========================  ===============  ==============

Repair's own figures after the tree were +144.5 ps of setup and +7.2 ps
of hold. They were not read in a separate session.

Decision: a feed must not hang a long stub on a tree net. Each memory gets
a chain of buffers, the first one next to the driver of its source net,
and the port net becomes a source too (run 4).
