Runs 48 and 49: release 3.1
===========================

Runs 48 and 49 are ``make release`` of commits 48488ab and b7c272a from a
clean clone, on 8 threads. Each synthesized the 3.1 RTL, laid out release
3.1 from the floorplan to GDS, rebuilt release 3.0 in its copy to its
released DEF, ran the full sign-off with the release bars, the project's
own checks, the proofs, the own bench runs, the final netlist's
equivalence, the report of 2.1's thinnest path, the hand-off views and
their check, the model comparison with release 3.0 and the area report.
Both rebuilt the final DEF of layout run 46 (MD5 488e8909), whose
``--record`` run 47 wrote the ``schio_fhs-3.1`` rows of
``runs/signoff.csv``.

Run 48
------

Run 48 (44 minutes, with CI in a clean clone of the same commit beside it)
gave ``SIGNOFF PASS schio_fhs-3.1: 31 passed`` and passed every own check,
and then failed twice:

::

   Error: handoff_sdc.tcl, 12 build/signoff/schio_fhs-3.1/report.json does not name /work/rel31/build/pnr/results/asap7/schio_fhs/base/6_final.def as the DEF it judged
   doc/skew_schedule.rst: FAILED
   FAIL  the patched copy differs from release 3.0

Sign-off's report names each DEF that the run read by its path, and the
frozen check's start, release 3.0's final DEF, is also a
``base/6_final.def``. The hand-off scripts took the DEF that sign-off
judged by its folder's name, which now matched both. They now take the key
that ends the layout's own path (commit 6c122e6, with the check's variable
in 5723276). The release run also writes ``doc/skew_schedule.rst`` from
its layout, and the committed schedule was still 3.0's, so the working
file no longer matched release 3.0's file list when ``model-changes``
copied the checkout for 3.0's views. The schedule of the 3.1 layout is now
committed. ``make model-changes`` also stopped on a note that split its
make call at a comma. These three were mended before run 49, and the
hand-off views, their check and both model comparisons passed on layout
run 46 with sign-off run 47 first.

Run 49
------

Run 49 (3,033 s, 51 minutes, with ``make ir-feed`` beside it for its
first 7 minutes) ran to the end with no failure:

::

   PASS  release 3.0: the rebuilt DEF is the released one (5e3edde05e83779082458bee858c84f2)
   PASS  frozen       4 of 4 items passed, 140 s
   PASS  faults       12 of 12 items passed, 1000 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS schio_fhs-3.1: 31 passed; not applicable: antenna, rebuilt, levels

The full verdict is in ``runs/signoff_excerpt.txt``. The layout's final DEF
has MD5 488e8909, that of layout run 46, and 117 of sign-off's 118 figures
equal those of record run 47 (all but the simulation time). The record
check compared 23 of them with ``runs/signoff.csv``. The release-only
fault ``gray_bus_unbounded`` failed ``slack:setup/func/SS`` at -138.1 ps as
it must, and ``walker_drop_per_frame`` failed run 2 with 142 bench errors,
the first the list behind the 8-descriptor dropped list not sent by its
deadline.

Frozen against 3.0
------------------

Sign-off's frozen check judged the 3.1 DEF against 3.0's rebuilt final DEF
and kept ports, pin shapes, pin order and outline with 0 changes of each.
Its other figures count the new placement and are not kept: 6,399 cells
added, 6,109 removed, 34,044 resized, 53,339 moved and 63,718 nets
rerouted. The LEF abstract and the pin table of 3.1 are byte for byte those
of 3.0 (``cmp`` of the views written from layout run 46 and from 3.0's
rebuilt tree).

Area by class
-------------

``make area-report`` on the run's layouts (``build/area/area.txt``):

::

   figure                                           3.0               3.1
   die (um)                             210.60 x 105.30   210.60 x 105.30
   die (um2)                                   22,176.2          22,176.2
   core (um)                            201.96 x 100.98   201.96 x 100.98
   core (um2)                                  20,393.9          20,393.9
   cell area, um2 (cells)
     memories                               6,347.7 (7)       6,347.7 (7)
     taps and end caps                     96.4 (3,305)      96.4 (3,305)
     spares                                  93.6 (621)        93.6 (621)
     clock tree                             189.7 (785)       185.0 (769)
     hold buffers                         323.5 (4,645)     311.4 (4,451)
     flops                             4,205.2 (11,527)  4,229.4 (11,599)
     tie cells                                 4.2 (95)          4.2 (95)
     logic                             3,470.8 (41,792)  3,483.2 (42,220)
     standard cells (spares to logic)  8,287.0 (59,465)  8,306.7 (59,755)
     filler and decap (not used)       4,831.4 (57,499)  4,811.6 (57,182)
   utilization at the floorplan                  62.92%            63.41%
   utilization at the end                        72.23%            72.33%
   signal wire length (um)                    412,493.0         411,862.9

Own checks and hand-off
-----------------------

Every own check passed on the release layout: the scan shift of all eight
chains (six of 1,821 flops, 535 and 78), also with the capture points held
unknown, the reset check on the RTL and the final netlist, the clock check
at both corners and modes (insertion 285.2 / 160.9 ps at SS / FF, every
offset within 12.9 ps of its plan), the cell check (hold buffers 3.75%,
SLVT 2.41%), the pin skew check (``cfg_clk`` at most 57.5 ps later or
58.6 ps earlier than ``core_clk`` at FF), the store queue and cfg reset
checks, all seven proofs, the twelve own bench runs (worst pop to first
beat 7 cycles over 3,001 lists, every dropped list reported n + 5 cycles
after its pop), the final netlist's equivalence with the RTL, the memory
clock gate check and the report of release 2.1's thinnest path (+270.9 ps
at SS, worst into the frame-size registers +216.6 ps), with its bad input
rejected. The skew schedule (``doc/skew_schedule.rst``) was written again
with the content committed from run 48.

The hand-off check passed on the six views: every endpoint within
0.0016 ps of sign-off, clock-to-output falling from SS to TT to FF on all
228 clocked outputs, and the LEF's 540 signal pins clear of its
obstruction. Against 3.0's models, written in 3.0's copy by
``handoff-3.0``, 2,806 (SS), 2,781 (TT) and 2,761 (FF) of the 3,047 tables
of each mode moved by 1 ps or more and 406, 214 and 107 by 50 ps or more::

   func_ss: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2806 moved by 1.0 ps or more (times in ps)
   func_tt: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2781 moved by 1.0 ps or more (times in ps)
   func_ff: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2761 moved by 1.0 ps or more (times in ps)
   shift_ss: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2806 moved by 1.0 ps or more (times in ps)
   shift_tt: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2781 moved by 1.0 ps or more (times in ps)
   shift_ff: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2761 moved by 1.0 ps or more (times in ps)

DRC windows
-----------

Sign-off's own draw checked 49 of the die's 242 windows. Nine further
draws of sign-off's DRC ran on layout run 46, whose DEF and GDS the release
rebuilt, each with its own ``--out``, with the seeds counted for 3.0 (16,
8, 6, 31, 35, 17, 12, 3 and 59). Every draw passed with 0 judged markers.
One file each of seeds 12 and 59 fits two windows equally and is left out.
Together the draws check 183 windows (``runs/drc_coverage.txt``)::

   INFO  record run 47, default draw: 49 windows, 49 new, drc pass: 0,1 0,5 0,8 0,9 1,0 1,1 1,6 2,3 2,5 3,4 3,...
   INFO  seed 16: 49 windows, 38 new, drc pass: 0,7 0,8 1,0 1,2 1,3 1,8 1,9 2,0 2,3 2,7 3,4 3,6 3,10 4,0 4,1 4...
   INFO  seed 8: 49 windows, 28 new, drc pass: 0,1 0,5 0,6 0,8 0,10 1,7 1,9 2,7 2,9 3,0 3,1 3,5 3,6 3,9 4,2 5,...
   INFO  seed 6: 49 windows, 22 new, drc pass: 0,2 0,9 0,10 1,4 2,0 2,2 2,3 2,4 2,6 3,1 3,3 3,6 3,7 3,8 4,1 4,...
   INFO  seed 31: 49 windows, 18 new, drc pass: 0,3 0,4 0,6 1,1 1,5 1,7 1,8 1,10 2,1 2,2 2,4 2,5 2,6 2,8 2,9 3...
   INFO  seed 35: 49 windows, 11 new, drc pass: 1,4 1,5 1,10 2,4 2,5 2,7 3,0 3,4 4,1 4,2 4,3 4,4 6,4 7,0 7,1 7...
   INFO  seed 17: 49 windows, 7 new, drc pass: 0,3 0,7 1,1 1,4 1,7 1,9 2,0 2,4 2,5 2,9 3,0 3,4 3,6 3,7 5,0 6,5...
   NOTE  seed 12, window48.gds: windows 11,10 12,10 hold its layers equally, so it is left out of the count
   INFO  seed 12: 48 windows, 4 new, drc pass: 0,1 0,10 1,1 1,4 2,1 3,0 3,7 4,0 4,3 5,0 7,0 7,1 7,3 7,4 7,6 7,...
   INFO  seed 3: 49 windows, 3 new, drc pass: 0,2 0,4 1,5 1,7 1,9 2,2 2,4 3,0 3,3 3,4 3,5 3,7 3,10 4,2 4,7 5,2...
   NOTE  seed 59, window48.gds: windows 7,2 8,2 hold its layers equally, so it is left out of the count
   INFO  seed 59: 48 windows, 3 new, drc pass: 0,1 0,8 0,10 1,3 1,4 1,7 2,4 2,5 2,9 4,0 5,1 6,2 6,3 7,0 7,1 7,...
   INFO  183 of 242 windows checked
         ##.#..#.#..###...#####
         ####..##...###...#####
         ####...#...###...#####
         #####..##..###.#######
         #####..##...##.#######
         #####.###...##.#######
         #####.###...##...#####
         #####.###...##.######.
         #########..###.#######
         ######################
         .#####################

The 59 windows never checked lie nearly all over the four banks and the
counter memory.

Bump feed (run 50)
------------------

``make ir-feed`` on layout run 46 (sign-off's power and drop checks with
the supplies fed at assumed bumps, three runs of 4 threads side by side,
401 s) gave 1.76% / 1.79% (VDD / VSS) with bumps 50 um apart on 16 um pads,
2.47% / 2.54% with one point feed a bump and 5.57% / 3.18% at a 100 um
pitch, where the VDD figure fails the 3% limit, each at the header memory
(3.0, run 45: 1.76% / 1.79%, 2.47% / 2.54%, 5.59% / 3.19%).

Not run here: the DRC of the 59 windows left.
