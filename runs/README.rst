Layout runs
===========

Each row is one run of the layout flow on ``schio_fhs``, numbered in the
order they were made. Setup and hold are the worst slacks at SS and FF,
read with the flow's constraints (``constraints/schio_fhs_flow.sdc``) on
the extracted layout once the design is routed, on placed wires before.
Figures marked (r) are repair's own, read in the same session. TNS was 0 ps
in every run. Overflow counts the gcell edges over the global router's
derated capacity at the end of global routing, and DRC the detailed
router's violations. Cell area is that of the standard cells, taps and
memories aside. All timing rests on the memories' typical-only views and
is an estimate. The RTL changed while the runs were made and synthesis ran
again, so runs 1 to 8, 9 to 12, 13 to 22 and 23 each used a netlist of
their own, all at SORT_DEPTH 48 (the last one of 47,836 cells).

===  ======================  =================  =================  ========  ===  =========  =======  ==========================
Run  Stage reached           Setup SS / FF ps   Hold SS / FF ps    Overflow  DRC  Cell um2   Time     Record
===  ======================  =================  =================  ========  ===  =========  =======  ==========================
1    placement               +146.8 / -         -                  -         -    7,571      1:25     (none)
2    clock tree, no repair   -                  -                  -         -    7,724      0:20     ``r02_cts_bare_tree.rst``
3    clock tree              +144.5 (r)         +7.2 (r)           -         -    7,866      0:47     ``r03_offsets_on_tree_nets.rst``
4    clock tree              +123.0 (r)         +7.2 (r)           -         -    7,863      1:52     ``r04_feeds_from_port.rst``
5    clock tree              +106.5 (r)         +7.2 (r)           -         -    7,841      2:57     ``r05_feed_trunk.rst``
6    clock tree              +94.5 (r)          +7.2 (r)           -         -    7,844      1:05     ``r06_slvt_feeds.rst``
7    clock tree              +65.6 / -          - / +7.2           -         -    7,865      0:49     ``r07_x16_feeds.rst``
8    GDS, sign-off slack     +120.0 / +381.0    +8.4 / +4.4        2         0    7,956      4:59     ``r08_first_route.rst``
9    GDS                     +109.7 / +385.2    +18.9 / +6.1       3         0    8,005      3:21     ``r09_offset_trim.rst``
10   GDS                     +109.7 / +385.2    +18.9 / +6.1       3         0    8,005      1:43     ``r11_route_capacity.rst``
11   GDS, sign-off slack     +118.7 / +390.6    +24.9 / +8.6       0         0    8,001      1:45     ``r11_route_capacity.rst``
12   ECO, scratch copy       +119.5 / +390.6    +43.8 / +26.4      -         0    -          0:28     ``r12_eco_exercise.rst``
13   GDS                     +138.1 / +369.8    +21.4 / +6.9       2         0    8,009      4:09     ``r13_cfg_balance_lvt.rst``
14   GDS, sign-off slack     +120.5 / +347.7    +28.2 / +7.1       0         0    8,005      1:59     ``r14_m6_capacity.rst``
15   GDS, sign-off slack     +139.7 / +369.4    +30.5 / +14.3      0         0    8,097      3:29     ``r15_port_buffers.rst``
16   GDS                     +139.7 / +369.4    +30.5 / +14.3      0         0    8,097      3:12     ``r15_port_buffers.rst``
17   GDS                     +139.7 / +369.4    +30.5 / +14.3      0         0    8,097      3:25     ``r15_port_buffers.rst``
18   GDS, sign-off slack     +139.7 / +369.4    +30.5 / +14.3      0         0    8,097      3:08     ``r18_net_names.rst``
19   GDS                     +139.7 / +369.4    +30.5 / +14.3      0         0    8,097      2:51     ``r18_net_names.rst``
20   GDS, full sign-off      +119.2 / +402.3    +23.3 / +7.7       1         0    7,999      4:40     ``r20_core_resize.rst``
21   GDS, full sign-off      +119.3 / +408.6    +26.2 / +6.3       1         0    7,982      4:50     ``r21_mesh_pitch.rst``
22   GDS, full sign-off      +108.3 / +370.6    +27.4 / +10.3      1         0    7,980      3:20     ``r22_chain_ends.rst``
23   GDS, full sign-off      +114.8 / +422.1    +29.8 / +9.0       1         0    7,935      5:10     ``r23_latch_fix.rst``
24a  GDS, trial copy         +69.1 / +408.3     +39.4 / +12.7      0         0    8,019      -        ``r24_offsets_both_corners.rst``
24b  GDS, trial copy         +103.0 / +360.0    +13.2 / +8.2       1         0    8,001      -        ``r24_offsets_both_corners.rst``
24c  GDS, trial copy         +208.5 / +426.4    +28.5 / +7.6       0         0    7,962      4:51     ``r24_offsets_both_corners.rst``
24   GDS, full sign-off      +211.3 / +427.7    +30.5 / +11.8      0         0    8,056      3:57     ``r24_offsets_both_corners.rst``
25   release, clean clone    +211.3 / +427.7    +30.5 / +11.8      0         0    8,056      58:00    ``r25_release_1_0.rst``
26   1.1 ECO, part sign-off  +174.5 / +427.4    +30.5 / +11.8      -         0    8,076      1:25     ``r26_eco_1_1.rst``
27   1.1 ECO, part sign-off  +154.1 / +427.3    +30.5 / +11.8      -         0    8,089      1:14     ``r27_eco_1_1_final.rst``
28   1.1 release, clean      +158.0 / +446.4    +30.5 / +11.8      -         0    8,090      60:00    ``r28_release_1_1.rst``
29   1.1 release, clean      +169.4 / +446.4    +30.5 / +11.8      -         0    8,092      67:17    ``r29_release_1_1.rst``
30a  final, no spares        +184.9 / +441.3    +30.2 / +11.8      2         0    8,129      4:51     ``r30_spare_cells.rst``
30   final, spare cells      +241.9 / +404.1    +37.5 / +13.5      6         0    8,242      5:15     ``r30_spare_cells.rst``
31a  gates, ICGx1             +242.8 / +393.2    +31.9 / +12.3      -         0    -          -        ``r31_gated_memory_clocks.rst``
31b  gates, ICGx5             +163.8 / +432.9    +30.9 / +11.9      -         0    -          -        ``r31_gated_memory_clocks.rst``
31c  east memories 80 / 37    +192.9 / +432.8    +28.4 / +6.0       -         0    8,093      -        ``r31_gated_memory_clocks.rst``
32   spares, gates            +197.5 / +378.4    +30.2 / +10.0      1         0    8,126      7:30     ``r32_release_2_0_layout.rst``
33   east memories 75 / 32    +244.1 / +406.9    +27.4 / +9.7       4         0    8,234      4:40     ``r32_release_2_0_layout.rst``
34   2.0 release, clean      +254.5 / +425.3    +32.2 / +12.6      4         0    8,234      100:54   ``r34_release_2_0.rst``
35   2.0 release, clean      +254.5 / +425.3    +32.2 / +12.6      4         0    8,234      83:51    ``r34_release_2_0.rst``
36   2.1 metal-only ECO      +15.0 / +406.9     +31.9 / +12.6      -         0    8,234      0:52     ``r36_release_2_1.rst``
37   2.1 record              +38.7 / +425.3     +32.2 / +12.6      -         0    8,234      42:45    ``r36_release_2_1.rst``
38   2.1 release, clean      +38.7 / +425.3     +32.2 / +12.6      -         0    8,234      58:37    ``r36_release_2_1.rst``
39   2.1 release, clean      +38.7 / +425.3     +32.2 / +12.6      -         0    8,234      73:00    ``r36_release_2_1.rst``
41   2.1 release, clean      +38.7 / +425.3     +32.2 / +12.6      -         0    8,234      72:38    ``r41_release_views.rst``
42a  3.0 floorplan, routed   +220.9 / +368.2    +17.1 / +10.3      1         112  -          -        ``r42_release_3_0_layout.rst``
42b  3.0 tree step stopped   +147.5 / -         -                  -         -    -          -        ``r42_release_3_0_layout.rst``
42   3.0 GDS, full sign-off  +187.0 / +419.1    +31.5 / +12.5      7         0    8,261      3:32     ``r42_release_3_0_layout.rst``
43   3.0 GDS, record         +178.4 / +419.1    +31.5 / +12.5      7         0    8,287      3:44     ``r42_release_3_0_layout.rst``
44   3.0 release, clean      +191.9 / +426.1    +31.4 / +12.3      7         0    8,287      113:23   ``r44_release_3_0.rst``
46a  3.1 ECO stage stopped   -                  -                  2         -    -          2:15     ``r46_release_3_1_layout.rst``
46b  3.1 GDS                 +165.7 / +424.0    +33.0 / +12.7      1         0    -          1:45     ``r46_release_3_1_layout.rst``
46   3.1 GDS                 +177.3 / +384.4    +32.3 / +12.8      1         0    8,307      2:08     ``r46_release_3_1_layout.rst``
47   3.1 record              +196.0 / +387.1    +32.1 / +12.5      -         0    8,307      24:38    ``r46_release_3_1_layout.rst``
48   3.1 release, hand-off   +196.0 / +387.1    +32.1 / +12.5      1         0    8,307      44:11    ``r48_release_3_1.rst``
49   3.1 release, clean      +196.0 / +387.1    +32.1 / +12.5      1         0    8,307      50:33    ``r48_release_3_1.rst``
===  ======================  =================  =================  ========  ===  =========  =======  ==========================

Runs 1 and 2 list their area from the design area that the flow reports,
less 6,347.7 um2 of memories and 101.4 um2 of taps. Times are wall time on
8 threads, from the first stage that the run changed, and runs 8 and 13
include synthesis or placement. Run 10 changed nothing in the layout, and
runs 16, 17 and 19 repeat the run before them after edits that change no
cell. Trials 24a to 24c ran on copies of the flow, 24b on 6 threads and 24c
on 4, and the times of 24a and 24b include the flow's slow start of each
stage that run 24 removed. Run 25 is ``make release`` from a clean clone
of commit bc67f58, which rebuilt run 24's netlist and DEF exactly, and its
time counts everything from synthesis to the hand-off check. Run 26 is the
ECO of release 1.1 on run 24's database, with its own netlist of 48,281
cells. Its time counts the ECO, the final report and the GDS, and its
global routing was incremental, so no overflow was read. Run 27 is the same
ECO with the final 1.1 netlist (47,887 cells). Run 28 is ``make release`` of
45a4687 from a clean clone, with the ECO of the corrected RTL, and gives
sign-off's setup figures; it failed electrical on 10 pins and the hand-off.
Run 29 is ``make release`` of 611c4e2 from a clean clone, with the slew
repair margin and the hand-off fixes, and gives SIGNOFF PASS; its time
counts everything from synthesis to the model comparison. Runs 30a and 30
lay out the release 2.0 RTL (48,151 cells) on 4 threads from the
floorplan, 30a without the spare cells, and their times count the flow from
the floorplan to the final report. Their clock tree step predates the memory
clock gates' handling, so their memories were clocked in every cycle. Runs
31a to 31c lay out the 2.0 RTL without spare cells from the clock tree step,
and their slacks are the flow's before the ECO stage (``6_1_eco_before.rpt``).
Runs 32 and 33 are the release 2.0 layout with spare cells and gated memory
clocks, 32 from the floorplan and 33 from the clock tree step, both on 8
threads, with the slacks before the ECO stage, which then mended the hold
at FF. Runs 34 and 35 are ``make release`` of commits 5501f41 and 15131bc
from a clean clone, which rebuilt run 33's DEF exactly; their slacks are
sign-off's, and their times count everything from synthesis to the model
comparison. Run 36 is the metal-only ECO of release 2.1 on the routed 2.0
database, with the flow's slacks after it; its time counts the ECO stage,
the final report and the GDS, and its routing was incremental, so no
overflow was read. Run 37 is sign-off's ``--record`` run of run 36's
layout, and runs 38 and 39 are ``make release`` of commits af06a55 and
40f88b5 from a clean clone, which rebuilt release 2.0 and run 36's DEF
exactly; their slacks are sign-off's, and their times count everything
from synthesis to the model comparison (run 38 stopped at the hand-off
step). Run 40 lays nothing out: it is ``make ir-feed``, sign-off's power
and drop checks on run 36's layout with the supplies fed at assumed bump
sites. Run 41 is ``make release`` of 67a1726 from a clean clone, after the
TT views were added, and repeats run 39's figures. Runs 42a to 43 lay out
the 2.1 netlist on release 3.0's smaller die, all on 8 threads: 42a and
42b are floorplans that went no further (42a's slacks are those of global
routing, 42b's placed slack), 42 is the first routed layout and 43 the same
with the ECO's repair between the clocks; their times count the flow from
synthesis to GDS. Run 44 is ``make release`` of 3.0 from a clean clone,
which rebuilt run 43's DEF exactly, with sign-off's slacks, and its time
counts everything from synthesis to the area report. Run 45 lays nothing
out: it is ``make ir-feed`` on run 43's layout. Runs 46a to 46 lay out
the 3.1 netlist on release 3.0's floorplan, on 8 threads, from synthesis
(46b from the clock step): 46a stopped in the ECO stage, 46b routed an
earlier form of the walker, and 46 is the layout of the release. Run 47
is sign-off's ``--record`` run of run 46, with sign-off's slacks. Runs 48
and 49 are ``make release`` of commits 48488ab and b7c272a from a clean
clone, which rebuilt run 46's DEF exactly; run 48 signed it off and
stopped in the hand-off views, run 49 ran to the end. Their slacks are
sign-off's, and their times count everything from synthesis to the area
report. Run 50 lays nothing out: it is ``make ir-feed`` on run 46's
layout. The full sign-off of each
release and the commit
it was run from are given in the README, with the figures in
``runs/signoff.csv``.
