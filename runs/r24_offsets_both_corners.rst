Run 24: offsets that follow the tree, and a clean global route
==============================================================

Run 23 signed off with the insert-key offset at FF 12.4 ps under its plan of
27 ps, where run 22 had been 3 ps under it, and with one gcell edge over at
the end of global routing, as in runs 20 to 22. Run 24 mends both at their
cause. Three trials on copies of the flow (24a to 24c) came first.

Insert-key offset
-----------------

We traced the clock path of the insert-key registers against the mean of
the core_clk flops in the router's timer, one corner a session, on the
routed layouts of runs 22, 23 and 24 (the layout's SPEF for runs 23 and 24,
an extraction of the DEF with the kit's rules for run 22, whose SPEF was
not kept; on run 23 the two agree within 0.2 ps). The offset is the tree
below the tap net less the feed from the tap net to the registers:

====  ==================================  ===============  ================  ===============
Run   Feed from the tap net               Feed SS / FF     Tree below tap    Offset SS / FF
====  ==================================  ===============  ================  ===============
22    ``clknet_2_2``, 2 BUFx16f SLVT,     87.9 / 59.6 ps   141.1 / 83.4 ps   53.2 / 23.8 ps
      last stage BUFx16f LVT
23    ``clknet_1_1``, 4 BUFx16f SLVT      94.8 / 65.3 ps   141.9 / 80.5 ps   47.1 / 15.2 ps
24    ``clknet_0``, 6 BUFx12 LVT          148.3 / 89.5 ps  193.8 / 114.8 ps  45.5 / 25.3 ps
====  ==================================  ===============  ================  ===============

The tree is all BUFx12 LVT and runs 0.57 to 0.59 as fast at FF as at SS.
The SLVT feed stages ran 0.68 to 0.69 as fast, so at FF a feed lost about
0.1 of its SS delay against the tree, and the offset fell by that much more
than the tree's scale would take off it. In run 23 the netlist change gave
the tree's root two more branches, the feed started one level higher and
took four SLVT stages, and the ECO left its last stage SLVT, since the SS
offset was not early. In run 22 the ECO had swapped that stage to LVT. The
feed grew from 88 to 95 ps at SS and its share of SLVT from two stages of
three to all four, which took 8.6 ps more off the FF offset. Nothing else
on the path changed.

The feed of the insert key is now built of the tree's own BUFx12, from a
tree net within 40 um of the registers, and every feed is chosen by the
worse of its misses at SS and FF. The ECO keeps a threshold swap on a feed
only where it brings the worse corner nearer its plan. In run 24 the feed
scales by 0.60 against the tree's 0.59, and the offset at FF follows its SS
value by the tree's scale within 1.6 ps. The memory feeds still cross the
die in SLVT, which they need for their length, and their FF offsets stay
within 5.1 ps of plan after the two-corner choice.

The FF plan (27 ps) was derived as about 0.54 of the SS plan, from the
estimate that the tree gives about 53 ps at FF for 100 ps at SS. The routed
trees of runs 22 to 24 scale by 0.57 to 0.59, which would give 28.5 to
29.5 ps. That is within the plan's estimate by less than half the
tolerance, so the plan stands as derived.

Global-route overflow
---------------------

The overflowed edge of run 23 was at bank 2's lower east corner, where the
east channel meets the row below the banks::

   violation type: Horizontal congestion
     comment: capacity:20 usage:21 congestion:1
     bbox = (117.9900, 27.9300) - (118.5600, 28.5000) on Layer -

Its 21 nets were mostly read data of banks 0 to 2 (``rd_out`` of each)
on their way to the bank mux, which placement had put at the mouth of the
east channel. Banks 1 and 2 abut, so the read data from the west channel
cross them on M6, the one horizontal layer over the memories, or on M2 and
M4 right below the row. The layout picture of M4 showed a solid band of
wires along the row's lower edge from x = 52 to 118 um. In runs 20 to 22
the same edge, or one inside bank 2's pin edge on M6, was the one over.

Two changes take the cause away. A soft placement blockage keeps cells out
of eight rows below the bank row's keep-out (x 52.3 to 151.2 um, y 24.8 to
27.0 um), which leaves M2 and M4 there to the bus (trial 24b). That cut the
die area over 100% of routable capacity from 1.4% to 0.5%, but the bank mux
moved west under banks 1 and 2, and one M6 edge inside bank 2's pin edge
went one over instead (capacity 8, usage 9). M6 kept a tenth of its tracks
back for pin access, although no cell pin sits on it. Global routing alone
on the trial's tree with no M6 reserve ended with no edge over, and without
the street it still left one. Both changes went into run 24, whose global
routing ends with::

   M6              609504        ...            ...             0 /  0 /  0
   Total          3337048        686768           20.58%             0 /  0 /  0

Setup margin
------------

Trial 24a, with only the offset change, ended with setup at SS of +69.1 ps
in the flow, against +114.8 ps in run 23. Its worst path ran from the
cfg_clk register ``u_regs.cfg_rate[0]`` into the pacing credit, with the
same clock arrivals as in run 23 within 5 ps, but with 71 ps more in the
data path. Repair after the tree had stopped at +60 ps at SS, on a memory
input, and had left the adder chain of the credit update in RVT where run 23
had LVT. Repair works on a path only below its setup margin, which was 0, so
what margin was left depended on where it happened to stop. Repair after
the tree and at global routing now works on every path under 130 ps at SS
(trial 24c: +208.5 ps in the flow, 2.37% hold buffers, 1.8% SLVT).

Fast-corner hold
----------------

The worst hold paths at FF in sign-off's timing of run 23 were a scan input
into its chain's first flop (+8.0 ps, behind a hold buffer) and scan shift
links from one flop's QN to the next flop's SI (+8.7 to +9.4 ps). None ran
into or out of a memory or the insert-key registers. In run 24 the ECO
repairs hold wherever less than 10 ps is left on the extracted layout,
which is the repair's own margin after the tree. Sign-off's timing of run 24
(``--only timing,layout``) gives these worst hold paths at FF, the same in
both modes:

======  ==============================================================  ==============================
Slack   Path                                                            What bounds it
======  ==============================================================  ==============================
+11.8   ``u_counters.merge_target[6]`` QN to ``merge_target[5]/SI``     shift link, capture leaf
                                                                        23.7 ps later, 23.5 ps of it
                                                                        shared
+12.1   ``u_airtime.u_frame_sync.g_bit[0].u_stage1`` to ``u_stage2``    synchronizer, Q to D with
                                                                        no logic
+12.6   ``u_builder.u_merge.in_data[5]`` to ``skid_data[109]``          short path, repaired to margin
+13.7   ``u_intake.c1_desc[94]`` QN to ``c1_desc[95]/SI``               shift link
======  ==============================================================  ==============================

Each is a register feeding the next with a wire or a hold buffer between.
The launch takes the early arrival and the capture the late one, with the 5%
derate on both and 8 ps of uncertainty, and what the shared part of the two
clock paths gives back leaves 12 to 14 ps. The memory offsets do not bind
hold: the worst memory input keeps +33.7 ps at FF and the worst path from a
memory output +118.5 ps. The worst path from an insert-key register keeps
+20.7 ps. This hold margin is what a later ECO can spend before it needs
hold buffers of its own.

Runs
----

Trials 24a to 24c ran on copies of the flow with the netlist of run 23, on
8, 6 and 4 threads, so their detailed routes are not repeatable at 8.
Trial 24b first stopped at detailed placement, since a hard blockage
covered the row ends' end caps and the taps; the street now ends on the
last whole row and is soft.

=================================  ===============  ===============  ===============  ===============  ===============
Figure                             Run 23           Trial 24a        Trial 24b        Trial 24c        Run 24
=================================  ===============  ===============  ===============  ===============  ===============
Change                             (before)         offsets          + street         + setup margin   + M6, ECO hold
Setup SS / FF (flow, ps)           +114.8 / +422.1  +69.1 / +408.3   +103.0 / +360.0  +208.5 / +426.4  +211.3 / +427.7
Hold SS / FF (flow, ps)            +29.8 / +9.0     +39.4 / +12.7    +13.2 / +8.2     +28.5 / +7.6     +30.5 / +11.8
Global route, edges over           1                0                1                0                0
Router DRC                         0                0                0                0                0
Insert key SS / FF (flow, ps)      46.9 / 15.1      49.8 / 28.8      47.9 / 28.6      47.1 / 26.7      46.3 / 26.0
Hold buffers, SLVT                 2.40%, 0.76%     3.43%, 0.4%      3.00%, 1.3%      2.37%, 1.8%      3.31%, 1.7%
Standard cells (um2)               7,935            8,019            8,001            7,962            8,056
=================================  ===============  ===============  ===============  ===============  ===============

Sign-off's timing and layout checks of run 24 passed (``signoff run
signoff/schio_fhs.toml -j 8 --only timing,layout``): setup at func SS
+229.0 ps, TT +389.5 ps, FF +445.5 ps, hold +30.5, +20.0 and +11.8 ps, and
in shift setup +976 ps and hold +11.8 ps at FF. The clock check gives the
offsets in the table of the skew schedule. The full sign-off of the final
layout is recorded in the README. The extra hold buffers of run 24 (3.31%
of cell area, limit 8%) come from the ECO's 10 ps target.
