Runs 36 to 39: release 2.1
==========================

Release 2.1 is the fix of a cfg reset at a pop, made as a metal-only ECO on
the spare cells of release 2.0 (Schio-FHS plan, Release 2.1: cfg reset at a
pop). Run 36 is the ECO itself, run 37 sign-off's record run of its layout,
and runs 38 and 39 are ``make release`` from clean clones on 8 threads, of
commits af06a55 and 40f88b5. The README names the release commit.

Run 36: the ECO
---------------

The ECO ran first on a copy of layout run 33's final database, then again
in ``make gds-2.1`` on release 2.0 rebuilt from this checkout (DEF
4099fd5f, the released one), and both gave the same final DEF (MD5
eed9023aae45ff911da6ffe186e17e92). The stage took 16 s and the final report
and GDS 36 s. From the ECO's log::

   [INFO FLW-1109] 6 nets changed: _011105_, eco_list_busy, eco_list_idle, net26, spare_08_1_low, spare_09_1_low.
   [INFO FLW-1117] 0 other nets changed their wires: .
   [INFO FLW-1115] ECO: 2 spares used, 6 nets rerouted, 0 router violations, no cell added, moved or resized.

and from its spare report (``6_1_eco_spares.rpt``)::

   Spares used: 2 of 552 free
   gate         spare            master                      x_um      y_um drives                target_um  pins
   list_busy    spare_09_1_0     NAND2x1_ASAP7_75t_R       152.28     25.52 eco_list_busy              9.42  _054973_/B _084289_/B
   list_idle    spare_08_1_4     INVx1_ASAP7_75t_R         137.29     25.79 eco_list_idle              9.98  spare_09_1_0/A

   Spares left: 550
     AOI22x1_ASAP7_75t_R        69
     BUFx2_ASAP7_75t_R          69
     INVx1_ASAP7_75t_R          68
     NAND2x1_ASAP7_75t_R        68
     NOR2x1_ASAP7_75t_R         69
     OAI22x1_ASAP7_75t_R        69
     SDFHx1_ASAP7_75t_R        138

   Cells tied as new spares: 0

The target is the median of the pins that a gate joins, and the distance is
from the spare to it. The NAND2 was chosen first, from ``rebuffer26`` (the
driver of ``net26``, at x 65.7 um) and the two AOI21 loads at x 153 um,
and the inverter then from ``u_window.list_idle`` and the NAND2. The router
joined the NAND2's input to ``net26``'s existing route near x 114 um.

The flow's timing after the ECO, on its own extraction::

   scene   setup_wns    setup_tns   hold_wns     hold_tns setup_ends hold_ends
   slow         15.0          0.0       31.9          0.0         0         0
   fast        406.9          0.0       12.6          0.0         0         0

The worst setup path at SS runs from ``u_sorter.data[0][2]`` through the
window's decision (``_058557_``, ``rebuffer26``), ``spare_09_1_0``,
``_054973_`` and five more gates of the apply to
``u_regs.cfg_prb_per_frame[3]``: 0.34 ns of its 1.13 ns lie after the new
gate, 0.06 ns in the new branch of ``net26`` and the gate. No repair was
run, since nothing missed. Hold on the new path is +50.5 ps at FF.

A first sign-off run of this layout (``--only frozen,equiv,rtl,slack,electrical``,
5 minutes) passed all five checks, with setup +38.7 ps at SS and hold
+12.6 ps at FF, 0 cells added, removed, resized or moved, and 6 nets
rerouted.

Run 37: record
--------------

``signoff run signoff/schio_fhs.toml --record`` on run 36's layout, before
the merge of the new bench, wrote 21 figures of ``schio_fhs-2.1`` into
``runs/signoff.csv`` (commit c7d2f50). Every check passed but faults, whose
``size_applied_at_once`` patch did not yet apply to the 2.1 RTL; the merged
bench rewrote it.

DRC draws
---------

The rerouted nets cross 13 of sign-off's 276 DRC windows (``make
eco-windows``)::

   INFO  _011105_: 13,2
   INFO  eco_list_busy: 15,2 15,3
   INFO  eco_list_idle: 13,2 14,2 15,2
   INFO  net26: 4,2 5,2 6,2 7,2 8,2 9,2 10,2 11,2 12,2 13,2 14,2 15,2
   INFO  spare_08_1_low: 13,2 14,2
   INFO  spare_09_1_low: 15,2
   WINDOWS 4,2 5,2 6,2 7,2 8,2 9,2 10,2 11,2 12,2 13,2 14,2 15,2 15,3

The windows of 34 draws (seeds 31 to 64) were read from their window files
before the deck ran, and the runs stopped. Window 10,2 came up in seed 44
alone and 9,2 in five seeds, and seeds 38, 42, 44 and 46 together reach all
13. Those four ran in full on run 36's layout, each with its own ``--out``
and 4 threads:

====  =========  =======================================  ===========
Seed  Time (s)   Windows of the 13                        drc
====  =========  =======================================  ===========
38    1,241      4,2 7,2 8,2 14,2 15,2 15,3               pass
42    1,256      4,2 6,2 9,2 12,2 13,2 15,2               pass
44    963        4,2 10,2 13,2 15,2                       pass
46    987        4,2 5,2 7,2 11,2 14,2                    pass
====  =========  =======================================  ===========

Each found 0 judged markers (40,406 to 41,578 in the 15 rules that stock
blocks break too, not judged). Seeds 38 and 42 read the GDS that ``make
gds-2.1`` wrote at first; ``make gds-2.1`` on the rebuilt 2.0 copy wrote it
again from the same DEF while seeds 44 and 46 ran, after their windows
were cut. That GDS has the same content as run 39's (KLayout's layout
comparison). ``make drc-eco-windows`` with the release draw of run 39 and
the four seeds (``runs/drc_eco_coverage.txt``)::

   INFO  155 of 276 windows checked
   PASS  all 13 needed windows checked (+ on the map)

Run 38
------

Run 38 rebuilt release 2.0 in its copy to the released DEF and the ECO to
run 36's DEF, and sign-off with ``--release`` passed::

   SIGNOFF PASS schio_fhs-2.1: 31 passed; not applicable: antenna, rebuilt, levels

The own checks, the proofs, the own bench runs, the final netlist's
equivalence, the memory clock gating and the ECO's bad patches passed too.
The release target then failed twice. The hand-off rules read
``HANDOFF_LAYOUT`` before the ECO's rules had set ``ECO_RESULTS``, so they
looked for ``/6_final.gds``. And the own checks had written
``doc/skew_schedule.rst`` for the 2.1 layout, two figures 0.1 ps apart from
2.0's, so the release 2.0 patch no longer applied to the copy and the model
comparison could not start. Commit b4d4005 includes the ECO's rules before
the hand-off rules and commits the 2.1 schedule, and 40f88b5 keeps every
picture in ``doc/`` out of the release copies, since the new
``doc/eco_2_1.png`` stopped the patch too.

Run 39
------

Run 39 is ``make release`` of 40f88b5 from a clean clone, 73 minutes
(4,380 s) on 8 threads, exit status 0. It rebuilt release 2.0 in its copy
and the ECO on it to run 36's DEF::

   PASS  build/releases/2.0/tree holds the files of release 2.0 (165 files)
   PASS  release 2.0: the rebuilt DEF is the released one (4099fd5fd24627de561a80bd10fc0f66)
   [INFO FLW-1117] 0 other nets changed their wires: .
   [INFO FLW-1115] ECO: 2 spares used, 6 nets rerouted, 0 router violations, no cell added, moved or resized.

Its final DEF has MD5 eed9023a, as run 36's. Sign-off with ``--release``::

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       11 of 11 items passed, 1075 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS schio_fhs-2.1: 31 passed; not applicable: antenna, rebuilt, levels

Sign-off's frozen figures against the rebuilt 2.0 DEF, keeping base layers,
ports, pins, pin order and outline: 0 changes of each, 0 cells added,
removed, resized or moved, 6 nets rerouted. Its main figures:

=================================  ===================  ===================
Figure                             Release 2.0 (run 35)  Release 2.1 (run 39)
=================================  ===================  ===================
Setup func SS / TT / FF (ps)       +254.5 / +385.3 /    +38.7 / +385.3 /
                                   +425.3               +425.3
Hold func SS / TT / FF (ps)        +32.2 / +20.7 /      +32.2 / +20.7 /
                                   +12.6                +12.6
Setup shift SS / TT / FF (ps)      +917.6 / +1020.6 /   +917.6 / +1020.6 /
                                   +1080.6              +1080.6
Power, workload at SS (mW)         34.501               34.501
IR drop at SS                      1.26%                1.26%
Worst slew at SS (ns)              0.2497               0.2497
Synthesized cells                  48,144               47,984
Coverage, lines / branches         100% / 99.83%        100% / 99.83%
Mutants, all / control             27 / 19              28 / 19
Faults caught                      10 of 10             11 of 11
=================================  ===================  ===================

The synthesized count is sign-off's, of the resynthesized 2.1 RTL, which is the netlist that ``equiv`` compares the
ECO's with; the layout keeps 2.0's cells. The surviving mutants are the
three of 1.0; ``!pop_plan`` stuck at 1 in ``list_idle`` is now caught by
run 7.

Everything else passed: the own checks on the ECO layout (scan shift of all
eight chains, also with the capture points held unknown, and every memory
clock pin on every shift edge; the reset check on the RTL and the netlist;
the clock check at both corners and modes; cells; skew paths and schedule;
pin skew; the store queue; the cfg reset sweep around a pop), the four
formal proofs, the twelve own bench runs that read the pops (2,955 lists,
pop to first beat at most 7 cycles), the equivalence of the ECO's final
netlist with the RTL, the memory clock gating of sign-off's power run, and
the ECO's three bad patches::

   PASS  cfg_clk earlier: source latency up to -38.6 ps, the slack of core_to_cfg_setup
   INFO  cfg_clk may reach its pin up to 61.2 ps earlier than core_clk
   INFO  cfg_clk may reach its pin up to 25.1 ps later or 37.4 ps earlier than core_clk
   CFG RESET POP PASSED
   Verdict: EQUIVALENT (exit 0)
   PASS  every memory clock pin is gated by its enable
   tests/cases/eco_patch_load_elsewhere.tcl: rejected as it must be
   tests/cases/eco_patch_not_pop_plan.tcl: rejected as it must be
   tests/cases/eco_patch_no_spare_left.tcl: rejected as it must be
   HANDOFF CHECK PASSED

The first two lines are the SS figures of the pin skew check, where the
fix's path now sets the early limit (81.7 ps in 2.0); FF still sets both
limits the top must meet. The hand-off check timed the four constraint
files with sign-off's parasitics, and every endpoint came within 0.0016 ps
of sign-off's (48,085 endpoints in each mode and corner). The LEF abstract
and the pin table are byte for byte those of release 2.0's run 35. The
model comparison with release 2.0's models, written in the rebuilt 2.0
copy from its own timing run::

   func_ss: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 6 moved by 1.0 ps or more (times in ps)
   func_ff: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 4 moved by 1.0 ps or more (times in ps)
   shift_ss: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 6 moved by 1.0 ps or more (times in ps)
   shift_ff: INFO  arcs: 3047 old, 3047 new, 0 gone, 0 added, 4 moved by 1.0 ps or more (times in ps)

All the moved tables are the transition and delay tables of
``axil_rdata[0]`` from ``cfg_clk``, by at most 2.4 ps. The cause was not
traced. ``doc/skew_schedule.rst``, which the own checks write, came out
as committed.

Not run in the release: the DRC draws with further seeds (above, on
layout run 36) and CI, which ran separately (README).
