Run 28: make release of release 1.1 from a clean clone of commit 45a4687
=========================================================================

Stage reached: the whole release chain, 60 minutes on 8 threads. It rebuilt
release 1.0 from the RTL to GDS, whose final DEF had the released MD5 sum
(``40aaef7d``), ran the ECO of the corrected 1.1 RTL (411 cells added, 57
removed, none resized or moved), signed off with ``--release``, and ran the
own checks, the proofs, the twelve bench runs that read the pops, the ECO
netlist's equivalence and the hand-off. The ECO's DEF was byte for byte that
of the main build.

Verdict::

   SIGNOFF FAIL schio_fhs-1.1 (not signed off): 30 passed; failed: electrical;
   not applicable: antenna, rebuilt, levels

What failed
-----------

Sign-off's electrical check found 10 pins over the slew limit at SS in both
modes::

   fail slew/func/SS: 10 pins over; worst eco12736/A 0.3396 ns (at most 0.32)

They are on nets of the ECO that its own repair had left within the limit
on the flow's extraction. The partial sign-off of the corrected RTL before
this run (commit 45a4687's record) had judged design, bench and slack only,
so this was its first electrical check. The ECO now repairs slew with a 15%
margin (commit 372d258). Its layout then adds 419 cells and removes 57, and
electrical, slack, frozen, routing, clocks and placement pass (``signoff run
signoff/schio_fhs_1_1.toml -j 8 --only
electrical,slack,frozen,routing,clocks,placement --record``), with setup
+169.4 ps at SS and hold unchanged.

The hand-off stopped at the first constraint file::

   Error: handoff_sdc.tcl, 11 build/signoff/schio_fhs-1.1/report.json does not name
   /work/rel/build/pnr/results/asap7/schio_fhs/eco_1_1/6_final.def as the DEF it judged

A sign-off run of the ECO names two ``6_final.def`` among its inputs, the
ECO's and the frozen start's, and the writer and the check took all that
matched. Both now take the entry of the layout's own folder (commits
1ca5881, c86a40c). ``make handoff handoff-check`` on the corrected ECO
against the partial run that judged it passes, every endpoint within
0.0016 ps of sign-off's, and ``make eco-model-changes`` writes the model
comparison. In the release run it failed for the missing view.

A whole ``make release`` of the corrected commit has not been run.

Figures of the run
------------------

=====================================  ==================================
Figure                                 Run 28
=====================================  ==================================
Setup WNS func SS / TT / FF            +158.0 / +390.0 / +446.4 ps
Hold WNS func SS / TT / FF             +30.5 / +20.0 / +11.8 ps
Setup WNS shift SS / TT / FF           +976.3 / +1062.8 / +1111.7 ps
Port register skew, core_clk, SS       17.3 ps
core_clk insertion SS / FF             312.0 / 179.6 ps
Spread SS / FF                         core_clk 31.6 / 19.2, cfg_clk 10.4
                                       / 11.0, air_clk 0.5 / 1.6 ps
Memory offsets SS / FF                 95.4 to 101.3 / 48.0 to 53.9 ps
Insert-key offset SS / FF              45.6 to 48.3 / 25.3 to 27.9 ps
Hold buffers, SLVT                     3.30% (3,820), 1.73% (997 of
                                       57,621)
IR drop                                2.5% (15.75 mV)
Power                                  51.5 mW (44.2 mW memories)
Cells                                  47,979 synthesized, 57,621 placed
Bench, coverage                        100.23 Gb/s; 100% lines, 99.83%
                                       branches (fhs_builder.sv:483 open)
Mutants                                27 of 30, 19 of 20
Faults                                 7 of 7 caught, gray_bus_unbounded
                                       included
core/cfg pin skew the top may allow    cfg_clk up to 19.2 ps later or
                                       28.0 ps earlier (FF; 74.3 / 79.7 ps
                                       at SS)
Frozen                                 pass, 57 removed cells and 34 new
                                       clock sinks excepted, 823 nets
                                       rerouted
=====================================  ==================================

The scan, reset, clock, cell, store-queue and pin skew checks, the four
proofs on the 1.1 copy, all twelve bench runs with the pops and the
equivalence of the ECO netlist (equivalent) passed.
