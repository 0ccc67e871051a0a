Runs 10 and 11: global routing capacity
=======================================

Stage reached: GDS (run 11), then sign-off's slack, electrical and clocks
checks.

The gcell edges that stayed over in runs 8 and 9 lie inside bank 2, within
1.6 um of its east edge, between y = 27 and 40 um. The memories' LEF
obstructs M1 to M4 over the whole macro, so M6 is the one horizontal layer
across the bank row.

Run 10 lowered the reserve over the memories with a region adjustment in
the flow's global-routing setup script. Nothing changed, because the flow
reads that script at the floorplan, and the run started at global routing.
The router also takes a region adjustment as a further cut, not as a
replacement of the layer's. We dropped that approach.

Run 11 held back a fifth of every layer in a hook before global routing,
in place of the platform's quarter. The first route still left two edges
over, at the same place, and the incremental routes after repair then
ended without any. The router's detailed pass closed with no violation.

Sign-off then failed one hold check in shift mode::

    fail hold/shift/FF: -0.008468 ns (at least 0), scan_in[6] to u_regs.write_word[6]$_DFFE_PP_/SI

``write_word[6]`` is the first flop of chain 6, on cfg_clk. In shift mode
the scan input counts from the mean arrival of scan_clk, which is that of
the core_clk flops (131 ps at FF), while this flop's clock came at 180 ps,
through the four SLVT stages of the cfg_clk feed and the late end of the
cfg_clk tree. The flow's constraints time ``scan_in[6]`` against cfg_clk's
own mean and did not see it.

==========================  ==============  ==============
Figure                      Run 9           Run 11
==========================  ==============  ==============
Setup WNS, SS and FF        +109.7, +385.2  +118.7, +390.6
Hold WNS, SS and FF         +18.9, +6.1     +24.9, +8.6
Global route at the end     3 edges over    0
Router violations           0               0
Hold buffers                3.03%           3.03%
Sign-off hold (shift, FF)   not run         -8.5 ps
==========================  ==============  ==============

The clocks check of this sign-off run did not finish: the next layout was
built under it, and we stopped it.

Decisions: the cfg_clk feed is built of the tree's own LVT buffers, so
that the trees stay together at FF (run 13). The routing reserve is
revisited once the new netlist is placed (run 14).
