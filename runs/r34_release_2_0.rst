Runs 34 and 35: release 2.0
===========================

Both runs are ``make release`` from a clean clone on 8 threads: run 34 of
commit 5501f41, which failed one item of sign-off, and run 35 of commit
15131bc, which mends it. The README names the release commit.

Run 34
------

The run rebuilt the 2.0 layout to the DEF of layout run 33 (MD5 4099fd5f),
and its GDS has the same content as run 33's (KLayout's layout comparison).
Release 1.1 rebuilt in its copy to its released DEF::

   PASS  build/releases/1.1/tree holds the files of release 1.1 (152 files)
   PASS  the rebuilt 1.0 DEF is the released one (40aaef7d)
   PASS  release 1.1: the rebuilt DEF is the released one (f01bb2f2be437d38f9c673f738858b77)

Sign-off with ``--release`` failed one fault::

   PASS  frozen       4 of 4 items passed, 354 s
   PASS  power        5 of 5 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1713 s
   PASS  mutants      2 of 2 items passed, 1888 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR faults       9 of 10 items passed, 2369 s
           error frames_accept_late: the command fails without the fault: grep -m 5 -E "ERROR|^BENCH (PASS|FAIL)" build/bench/bench_run.log; ...
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL schio_fhs-2.0 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The fault's command, ``make bench-run``, wrote its log into
``build/bench``, which the fault's copy of a clean checkout does not have
until ``make bench-check`` has run, so the command failed before the
simulator started. Layout run 33's record run had passed it, since its
build folder had the folder. Commit 18ab5c0 makes the folder first.

Everything else passed: the own checks on the layout (scan shift of all
eight chains, also with the capture points held unknown, and every memory
clock pin on every shift edge; the reset check on the RTL and the netlist;
the clock check at both corners and modes; cells; skew schedule; pin skew;
the store queue), the four formal proofs, the twelve own bench runs that
read the pops (2,915 lists, pop to first beat at most 7 cycles), the
equivalence of the final netlist with the RTL, and the memory clock gating
of sign-off's power run::

   PASS  every memory clock pin is gated by its enable
   HANDOFF CHECK PASSED

The hand-off check timed the four constraint files with sign-off's
parasitics, and every endpoint's slack came within 0.0015 ps of sign-off's
(48,085 endpoints in each mode and corner). The model comparison with
release 1.1's models, written in the rebuilt 1.1 tree from its own timing
run, found the same pins and tables::

   func_ss: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2725 moved by 1.1 ps or more (times in ps)
   func_ff: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2715 moved by 1.1 ps or more (times in ps)
   shift_ss: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2725 moved by 1.1 ps or more (times in ps)
   shift_ff: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2715 moved by 1.1 ps or more (times in ps)

The third argument of the comparison is its threshold, and ``releases/
releases.mk`` of this commit passed it ``1.1``, the release's name; it now
passes 1.0 ps. The LEF abstract and the pin table equal release 1.1's byte
for byte. The run took 101 minutes (6,054 s), the other work on the machine
included.

Run 35
------

Run 35 rebuilt the same DEF (MD5 4099fd5f) and release 1.1's, and signed
off::

   PASS  faults       10 of 10 items passed, 1965 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS schio_fhs-2.0: 31 passed; not applicable: antenna, rebuilt, levels

Every fault was caught, ``frames_accept_late`` by the message of the own
bench run and the three of the memory gates by the bench. The own checks
passed as in run 34, the scan check with each memory clock pin at 3,682 of
3,682 shift edges, and the pin skew check gave the same limits (25.1 ps
later, 37.4 ps earlier, FF). The four proofs, the twelve own bench runs
(2,915 lists, pop to first beat at most 7 cycles), the final netlist's
equivalence and the memory clock gating of sign-off's power run passed.
The hand-off check passed again (every endpoint within 0.0015 ps of
sign-off's), and the model comparison, now at 1.0 ps, found the same pins
and tables as 1.1's with 2,756 (SS) and 2,742 (FF) tables moved by 1.0 ps or
more in each mode, 256 and 77 of them by 50 ps or more::

   func_ss: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2756 moved by 1.0 ps or more (times in ps)
   func_ff: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 2742 moved by 1.0 ps or more (times in ps)

The LEF abstract equals 1.1's byte for byte. The run took 84 minutes
(5,031 s) on 8 threads, with other work on the machine.

Figures
-------

The layout of runs 34 and 35 is layout run 33, so their timing, power,
layout and DRC figures are run 33's (``runs/r32_release_2_0_layout.rst``),
and the README's table gives them. The power by class, from ``make
power-breakdown`` on run 34's sign-off folder:

==================================  ==========  ==========
Power at SS, workload (mW)          Run 29      Run 34
==================================  ==========  ==========
Memories, fixed figures             26.000      26.000
Memory clock pins                   17.327      0.271
Memory views, other pins, leakage   0.905       0.906
Flops                               4.193       4.201
Clock tree and gates                2.410       2.441
Hold buffers                        0.097       0.092
Other buffers and logic             0.613       0.590
Block                               51.547      34.501
==================================  ==========  ==========

Each memory clock pin toggled in exactly its enable's share of the
workload's cycles: banks 0 to 3 at 0.0067 to 0.0072 edges a cycle, the
list memory's read and write pins at 0.0232 and 0.0137, the counter memory
at 0.0496 and the header memory at 0.0109. The plan estimated the
saving at 17.06 mW, and the memory clock pins gave 17.06 mW.
