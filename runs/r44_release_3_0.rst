Run 44: release 3.0
===================

Run 44 is ``make release`` of commit 5bfdbba from a clean clone, on 8
threads, in 6,803 s (113 minutes), with CI and further DRC draws running beside it for most of that time. It synthesized the 2.1 RTL, laid out release 3.0 from
the floorplan to GDS, rebuilt releases 2.0 and 2.1 in their copies to their
released DEFs, ran the full sign-off with the release bars, the project's
own checks, the proofs, the own bench runs, the final netlist's
equivalence, the report of 2.1's thinnest path, the hand-off views and
their check, the model comparison with release 2.1 and the area report.

Verdict
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  design       14 of 14 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  parasitics   3 of 3 items passed, 286 s
   PASS  slack        42 of 42 items passed, 299 s
   PASS  frozen       2 of 2 items passed, 322 s
   PASS  corners      11 of 11 items passed, 327 s
   PASS  crossings    6 of 6 items passed, 344 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  bench        17 of 17 items passed, 855 s
   PASS  coverage     7 of 7 items passed, 982 s
   PASS  routing      6 of 6 items passed, 1089 s
   PASS  rtl          6 of 6 items passed, 1090 s
   PASS  exceptions   3 of 3 items passed, 1133 s
   PASS  constrained  19 of 19 items passed, 1134 s
   PASS  clocks       16 of 16 items passed, 1139 s
   PASS  sdc          22 of 22 items passed, 1140 s
   PASS  power        5 of 5 items passed, 1149 s
   PASS  macros       19 of 19 items passed, 1310 s
   PASS  ir           2 of 2 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1543 s
   PASS  gatesim      24 of 24 items passed, 1590 s
   PASS  mutants      2 of 2 items passed, 1769 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 2737 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS schio_fhs-3.0: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PARTIAL schio_fhs-2.1 (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The layout's final DEF has MD5 5e3edde0, that of layout run 43, whose
``--record`` run wrote the ``schio_fhs-3.0`` rows of ``runs/signoff.csv``,
and the record check compared the run's figures with them. The rebuilt
2.0 DEF is 4099fd5f and the 2.1 DEF eed9023a, the released ones:

::

   PASS  release 2.0: the rebuilt DEF is the released one (4099fd5fd24627de561a80bd10fc0f66)
   PASS  release 2.1: the rebuilt DEF is the released one (eed9023aae45ff911da6ffe186e17e92)

Frozen against 2.1
------------------

Sign-off's frozen check judged the 3.0 DEF against 2.1's rebuilt final DEF,
keeping ports and pin order:

::

   PASS  frozen       2 of 2 items passed
         ports        0 changes
         pin_order    0 changes

Its other figures count the new layout against 2.1's and are not kept:
3,871 cells added, 2,684 removed, 32,703 resized, 55,601 moved and 62,325 nets rerouted.

Area by class
-------------

``make area-report`` on the run's layouts (``build/area/area.txt``):

::

   figure                                           2.1               3.0
   die (um)                             228.96 x 114.48   210.60 x 105.30
   die (um2)                                   26,211.3          22,176.2
   core (um)                            220.32 x 110.16   201.96 x 100.98
   core (um2)                                  24,270.5          20,393.9
   cell area, um2 (cells)
     memories                               6,347.7 (7)       6,347.7 (7)
     taps and end caps                    104.0 (3,566)      96.4 (3,305)
     spares                                  93.6 (621)        93.6 (621)
     clock tree                             195.3 (813)       189.7 (785)
     hold buffers                         286.7 (4,034)     323.5 (4,645)
     flops                             4,211.8 (11,527)  4,205.2 (11,527)
     tie cells                                 4.2 (96)          4.2 (95)
     logic                             3,442.2 (41,187)  3,470.8 (41,792)
     standard cells (spares to logic)  8,233.7 (58,278)  8,287.0 (59,465)
     filler and decap (not used)       8,750.1 (69,711)  4,831.4 (57,499)
   utilization at the floorplan                  52.94%            62.92%
   utilization at the end                        60.51%            72.23%
   signal wire length (um)                    405,193.7         412,493.0

Own checks and hand-off
-----------------------

Every own check passed on the release layout: the scan shift of all eight
chains, also with the capture points held unknown, the reset check on the
RTL and the final netlist, the clock check at both corners and modes
(insertion 307.6 / 180.0 ps at SS / FF, every offset within 8 ps of its
plan), the cell check (hold buffers 3.90%, SLVT 2.28%), the pin skew check
(``cfg_clk`` at most 55.1 ps later or 58.3 ps earlier than ``core_clk`` at
FF), the store queue and cfg reset checks, all seven proofs, the twelve own
bench runs (worst pop to first beat 7 cycles over 2,955 lists), the final
netlist's equivalence with the RTL, the memory clock gate check and the
report of release 2.1's thinnest path (+445.4 ps at SS, worst into the
frame-size registers +320.6 ps), with its bad input rejected. The skew
schedule (``doc/skew_schedule.rst``) was written again with the same
content as layout run 43's.

The hand-off check passed on the six views: every endpoint within
0.0016 ps of sign-off, clock-to-output falling from SS to TT to FF on all
228 clocked outputs, and the LEF's 540 signal pins clear of its
obstruction. Against 2.1's models, written in 2.1's copy by
``handoff-2.1``, 2,811 (SS) and 2,789 (FF) of the 3,047 tables of each
mode moved by 1 ps or more and 745 and 227 by 50 ps or more, the TT views
being new::

   func_ss: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2811 moved by 1.0 ps or more (times in ps)
   func_ff: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2789 moved by 1.0 ps or more (times in ps)
   shift_ss: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2811 moved by 1.0 ps or more (times in ps)
   shift_ff: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2789 moved by 1.0 ps or more (times in ps)
   func_tt shift_tt: new, release 2.1 has no such view to compare with

DRC windows
-----------

Sign-off's own draw checked 49 of the die's 242 windows. Ten further draws
of sign-off's DRC ran on layout run 43, whose DEF and GDS the release
rebuilt, each with its own ``--out``, seeds 16, 8, 6, 31, 35, 17, 43, 12, 3
and 59, chosen from the windows that seeds 1 to 60 drew before their deck
ran. Every draw passed with 0 judged markers. Seed 43 is left out of the
count, since two of its window files fit the same window, and one file each
of seeds 12 and 59 fits two windows equally. Together the release draw and
the other nine check 186 windows (``runs/drc_coverage.txt``)::

   INFO  release run 44, default draw: 49 windows, 49 new, drc pass: 0,1 0,5 0,8 0,9 1,0 1,1 1,6 2,3 2,5 3,4 3,7 ...
   INFO  seed 16: 49 windows, 39 new, drc pass: 0,7 0,8 1,0 1,2 1,3 1,8 1,9 2,0 2,3 2,7 3,2 3,4 3,6 3,10 4,0 4,1 ...
   INFO  seed 8: 49 windows, 30 new, drc pass: 0,1 0,6 0,8 0,10 1,7 1,9 2,7 2,9 3,0 3,1 3,5 3,6 3,9 4,2 5,0 6,7 7...
   INFO  seed 6: 49 windows, 23 new, drc pass: 0,2 0,10 1,4 2,0 2,2 2,3 2,4 2,6 3,1 3,3 3,6 3,7 3,8 3,10 4,1 4,5 ...
   INFO  seed 31: 49 windows, 18 new, drc pass: 0,3 0,4 0,6 1,1 1,5 1,7 1,8 1,10 2,1 2,2 2,4 2,5 2,6 2,8 2,9 2,10...
   INFO  seed 35: 49 windows, 11 new, drc pass: 1,4 1,5 1,10 2,4 2,5 2,7 2,10 3,0 3,4 4,1 4,2 4,3 4,4 6,4 7,1 7,8...
   INFO  seed 17: 49 windows, 7 new, drc pass: 0,3 0,7 1,1 1,4 1,7 1,9 2,0 2,4 2,5 2,9 3,0 3,4 3,6 3,7 5,0 6,5 6,...
   NOTE  seed 12, window48.gds: windows 11,10 12,10 hold its layers equally, so it is left out of the count
   INFO  seed 12: 48 windows, 3 new, drc pass: 0,1 0,10 1,1 1,4 2,1 3,0 3,7 4,0 4,3 5,0 7,0 7,1 7,4 7,6 7,7 7,9 9...
   INFO  seed 3: 49 windows, 3 new, drc pass: 0,2 0,4 1,5 1,7 1,9 2,2 2,4 2,10 3,0 3,3 3,4 3,5 3,7 3,10 4,2 4,7 5...
   NOTE  seed 59, window48.gds: windows 7,2 8,2 hold its layers equally, so it is left out of the count
   INFO  seed 59: 48 windows, 3 new, drc pass: 0,10 1,3 1,4 1,7 2,4 2,5 2,9 3,0 4,0 5,0 5,1 6,2 6,3 7,0 7,1 7,4 7...
   INFO  186 of 242 windows checked
         ####..###..###...#####
         ####..##...###...#####
         ####...#...###...#####
         #####.###..###.#######
         #####..##...##.#######
         #####.###...##.#######
         #####.###...##...#####
         #####.###...##.######.
         #########..###.#######
         ######################
         .#####################

The 56 windows never checked lie nearly all over the four banks and the
counter memory (the columns of dots). Not run here: the DRC of those
windows, and ``make ir-feed`` on the release copy (it ran on layout run 43,
run 45).
