Run 29: make release of release 1.1 from a clean clone of commit 611c4e2
=========================================================================

Stage reached: the whole release chain, 67 minutes on 8 threads
(``time make release``: 67m17s wall, 322 minutes of user time). It rebuilt
release 1.0 from the RTL to GDS, whose final DEF had the released MD5 sum
(``40aaef7d``), ran the ECO of the 1.1 RTL with the slew repair margin of
commit 372d258, signed off with ``--release``, ran the own checks, the
proofs, the twelve bench runs that read the pops and the ECO netlist's
equivalence, wrote the 1.1 hand-off views, checked them, and compared
their timing models with 1.0's. The ECO's final DEF (``f01bb2f2``) is byte
for byte that of the working tree's build.

Verdict::

   SIGNOFF PASS schio_fhs-1.1: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` was judged against the rebuilt 1.0 start and passed; ``record``
passed against ``runs/signoff.csv`` (23 of 23 figures within 2%). Of the
three checks not applicable, the kit has no antenna rules, no
``[[rebuilt]]`` view is listed, and no macro is a hardened block.

What changed against run 28
---------------------------

Run 28 (commit 45a4687) failed sign-off's electrical check on 10 ECO pins
at SS and stopped in the hand-off. With the ECO's slew repair at a 15%
margin (372d258) the worst slew at SS is 0.2617 ns, at a clock gate's
enable that the ECO did not touch (limit 0.32 ns), and the worst ECO pin is
``eco12822/A`` at 0.1645 ns at TT. The ECO adds 8 more cells than in run 28
(419 against 411) and reroutes 831 nets (823). Setup at SS rose from
+158.0 to +169.4 ps; every other slack figure is unchanged. The hand-off
writer and its check took the DEF of the layout's own folder (1ca5881,
c86a40c), and ``make handoff handoff-check`` passed.

ECO size
--------

Sign-off's frozen figures for the ECO against the rebuilt 1.0 start:

=========================  =====
Figure                     Run 29
=========================  =====
cells_added                419
cells_removed              57
cells_resized              0
cells_moved                0
nets_rerouted              831
=========================  =====

``frozen`` judged ports, pins, pin order, outline, placement and clock
tree with 0 changes outside its exceptions: the 57 removed cells in
placement and the 34 new registers in the clock tree
(``signoff/schio_fhs_1_1.frozen.toml``, which ``make eco-frozen-check``
found equal to the ECO's size report in this run).

Figures of the run
------------------

=====================================  ==================================
Figure                                 Run 29
=====================================  ==================================
Setup WNS func SS / TT / FF            +169.4 / +390.0 / +446.4 ps
Hold WNS func SS / TT / FF             +30.5 / +20.0 / +11.8 ps
Setup WNS shift SS / TT / FF           +976.3 / +1062.8 / +1111.7 ps
Hold WNS shift SS / TT / FF            +30.5 / +20.0 / +11.8 ps
Port register skew, core_clk, SS       17.3 ps (at most 62.1)
Clock-pin slew at TT                   32.8 ps
core_clk insertion SS / FF             312.0 / 179.6 ps
Spread SS / FF                         core_clk 31.6 / 19.2, cfg_clk 10.4
                                       / 11.0, air_clk 0.5 / 1.6 ps
Memory offsets SS / FF                 95.4 to 101.3 / 48.0 to 53.9 ps
Insert-key offset SS / FF              45.6 to 48.3 / 25.3 to 27.9 ps
Hold buffers, SLVT                     3.30% (3,820, 266.7 um2), 1.73%
                                       (998 of 57,629)
IR drop                                2.5% (15.75 mV)
Power                                  51.5 mW (44.2 mW memories)
Cells                                  47,979 synthesized, 57,629 placed
DRC                                    0 judged markers (56 of 276
                                       windows sampled)
Bench, coverage                        100.23 Gb/s; 100% lines, 99.83%
                                       branches (fhs_builder.sv:483 open)
Mutants                                27 of 30, 19 of 20
Faults                                 7 of 7 caught, gray_bus_unbounded
                                       included
core/cfg pin skew the top may allow    cfg_clk up to 19.2 ps later or
                                       28.0 ps earlier (FF; 74.3 / 79.7 ps
                                       at SS)
Pop to first beat (own runs)           2,915 lists measured over the
                                       twelve runs, worst 7 cycles
=====================================  ==================================

The scan shift, reset, clock tree, cell mix, pin skew and store-queue
checks, the four proofs on the 1.1 copy, all twelve own bench runs with the
pops and the equivalence of the ECO netlist with the 1.1 RTL
(``make eco-equiv``: equivalent) passed. The skew schedule table
(``doc/skew_schedule.rst``) was written again from this run's DEF.

Hand-off
--------

``make handoff handoff-check`` wrote ``build/handoff_1_1`` and passed: the
four stand-alone constraint files time the same 48,069 endpoints as
sign-off in each mode and corner, every endpoint within 0.0016 ps of
sign-off's slack; the LEF and pin table have the DEF's 540 signal ports;
the LEF keeps 0.072 um around each pin on M4 and M5; and the sign-off run
(PASS) names the hand-off DEF. ``make eco-model-changes`` in the run found
the same 2,135 arcs in each model as in 1.0's, none gone or added, and 236
(func SS), 140 (func FF), 237 (shift SS) and 140 (shift FF) moved by 1 ps
or more, the largest the minimum periods at SS: ``cfg_clk`` 1323.5 to
1498.4 ps (+174.9) and ``core_clk`` 1030.0 to 1102.0 ps (+71.9).

The ``mac_tvalid`` figures of the hand-off check (clock-to-output 463.7 ps
at SS against 402.7 ps in layout run 24's model) are missing from that
list: the comparison kept only the last of the two timing groups that each
clocked output has. The comparison of commit 2f1bf6b names each
group and compares each table by its least and largest value. Run outside
``make release`` on this run's 1.0 and 1.1 models (``build/handoff`` and
``build/handoff_1_1``), it reads 3,047 tables in each model, none gone or
added, and 304 (func SS), 165 (func FF), 305 (shift SS) and 165 (shift FF)
moved by 1 ps or more. Beyond the minimum periods (and ``cfg_clk`` at FF,
642.2 to 709.0 ps, +66.8) only the faster group of ``mac_tvalid`` moved by
more than 8 ps: +61.1 ps (rise) and +82.6 ps (fall) at SS, +28.5 and +31.7
ps at FF. The register behind that port, ``u_builder.u_merge.mac_tvalid``,
drives 6 loads in the ECO's netlist against 5 in 1.0's, the new one a gate
of the ``builder_idle`` logic. Sign-off's timing of the port agrees: hold
slack 223.8 ps at SS and 104.3 ps at FF from that register, setup 396.5
and 547.8 ps from the core reset synchronizer.

Record
------

A release run may not write the record, so ``signoff run
signoff/schio_fhs_1_1.toml -j 8 --record`` ran afterwards on the same build
(33 minutes): ``SIGNOFF PASS schio_fhs-1.1: 30 passed; not applicable:
antenna, rebuilt, levels, record``, with 6 of 6 faults (the timing fault is
planted only at a release). It wrote 21 figures of release 1.1 to
``runs/signoff.csv``. Two changed: ``synth_cells`` from 47,880 to 47,979
(the earlier row came from a partial run of another netlist) and
``power_mw`` from 51.5472 to 51.5466.

Release 1.0 from its own commit
-------------------------------

Alongside this run, ``make gds`` in a clean clone checked out at bc67f58
(release 1.0) rebuilt the 1.0 layout from synthesis in 5 minutes 46
seconds on 8 threads, and its ``6_final.def`` has the released MD5 sum
``40aaef7d0e2c966969ab813cb26741aa``. Sign-off was not run again on that
clone.
