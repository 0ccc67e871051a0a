Run 26: release 1.1 as an ECO on the routed 1.0 layout
======================================================

Stage reached: GDS of the flow variant ``eco_1_1``, judged by a draft
sign-off configuration in part. The RTL change is ``eco/rtl.patch``, the
frame size taken at a list boundary, which synthesis turns into 48,281
cells with 11,527 registers, 34 more than 1.0. The start is run 24's
``6_final.odb`` as ``make gds`` rebuilt it here, byte for byte the same as the
release database.

The ECO starts from ``6_final.odb`` and not from ``6_1_fill.odb``, because
the final database is the one that was signed off and the one that the
frozen check compares with. Reading the flow's final report, the two differ
only by its ``global_connect`` and the resistance that
``final_prepare.tcl`` gives M8 and M9. The two were not compared.

The steps
---------

``layout.tcl`` records the start (cells, places, nets and the clock tree),
removes the filler and opens an incremental global-routing session. The
hook then brings in the netlist that ``scan_netlist.tcl`` made from the 1.1
netlist, with the layout's scan flops, register names and chains. The new
flops become scan flops, and the new cells are placed with every 1.0 cell
locked (largest move 5.8 um, ``u_regs.mtu_written[6]``). Each new register
is hung on the leaf net of its clock with the nearest register pin, and each
new scan flop goes into the chain link of its clock where it adds the least
wire, with its scan enable from the nearest net of the ``scan_en`` tree.
Wires come off every net whose pins changed or whose cells moved, and the
router lays them again. The layout is then extracted and repaired where it
needs it, first slew and capacitance, then setup and hold as the 1.0 ECO
does, and filled, and the 1.0 cells get their own placement status back. Before writing, the script checks that every clock net of the start
keeps its driver, place and sinks and gains only new registers, and that
every chain still runs from ``scan_in`` to ``scan_out``.

What went wrong on the way
--------------------------

The first runs took the leaves from the layout as the hook left it.
``update_netlist`` hangs each new register on a clock net of its own
choice, and one of them, ``clknet_leaf_0_cfg_clk``, feeds only clock gates.
It then looked like the nearest leaf for four ``mtu_written`` flops, which
came 60 ps before the other ``cfg_clk`` flops::

   ARR 187.15 {u_regs.mtu_written[4]$_SDFFE_PP1P_/CLK} clknet_leaf_0_cfg_clk
   ARR 243.96949999999998 {u_regs.cfg_prb_bytes[2]$_SDFFE_PP0P_/CLK} clknet_0__012105_

The ``cfg_clk`` spread at the flops rose from 9.2 to 70.7 ps at SS (42.3 ps
at FF), under the 80 ps that the own clock check allows, and hold at FF
fell to -15.3 ps on the scan input of ``u_regs.prb_bytes_written[3]``. Now
only nets that clocked registers in the start count as leaves, and the
size report gives each new register's arrival against its clock's mean.

Hold repair was the second surprise. With the flow's margin of 10 ps,
the router's repair pads also ends that meet the margin narrowly. On the
corrected layout it found one end under the margin and put in 329 hold
buffers. In the earlier run the 336 buffers that it put in went to 333
different ends, one each, nearly all scan inputs that the ECO had not
touched. The repair hook now passes ``-hold_missed_only``, and the repair
put in one buffer.

The third came from sign-off. Its electrical check failed the first layout
that had passed everything else, on 31 pins over the slew limit at SS::

   fail slew/func/SS: 31 pins over; worst u_regs.g_config_gate[6].u_gate.u_cell/ENA 0.5239 ns (at most 0.32)

The 31 pins lie on 3 nets of the new logic, one of which drives the
enables of the three clock gates of the frame size and the divider's start
(``divide_load``). Nets of the ECO had never been through the placement's
``repair_design``, and the 1.0 ECO has no step for it. The ECO now counts
slew, capacitance and fanout violations after the logic change and runs
``repair_design`` ahead of the timing repair where there are any. It found
3 nets, resized one new cell and put in 3 buffers, and sign-off then passed
the check.

Results
-------

The ECO's own report (``6_1_eco_size.rpt``) and sign-off's frozen check
agree on the cells:

=========================  ==================================================
Figure                     ECO
=========================  ==================================================
Cells added                274: 34 ``SDFHx1``, 124 logic gates, 78
                           ``INVxp33``, 34 tie cells, 3 slew buffers and
                           1 hold buffer
Cells removed              95 (91 gates of the 1.0 netlist, 4 repair buffers)
Cells resized, moved       0, 0
Nets rerouted              614 by the ECO's count, 719 by sign-off's
Clock sinks added          34, on 8 leaf nets, 0.3 to 2.7 um from their
                           nearest pin, -0.7 to +6.2 ps from their clock's
                           mean at SS
Scan chains                chain 6 (``cfg_clk``) 503 to 535 flops, chains 2
                           and 3 one more each
Router violations          177 in the first pass, 0 from the fifth
=========================  ==================================================

Timing is the flow's final report with the flow's constraints, and rests
on the memories' typical-only views:

=================================  ===================  ===================
Figure                             1.0 (run 24)         1.1 ECO
=================================  ===================  ===================
Setup WNS, SS and FF               +211.3, +427.7 ps    +174.5, +427.4 ps
Hold WNS, SS and FF                +30.5, +11.8 ps      +30.5, +11.8 ps
Hold WNS before repair, SS, FF     \-                   +30.4, +8.6 ps
Standard cells                     57,267, 8,056.0 um2  57,446, 8,076.2 um2
Hold buffers                       3,819                3,820
cfg_clk spread at flops, SS, FF    9.2, 9.9 ps          12.0, 11.7 ps
core_clk spread at flops, SS, FF   31.6, 19.0 ps        31.6, 19.1 ps
=================================  ===================  ===================

The worst setup paths at SS end at ``u_builder.builder_pop_ok`` and at the
new ``u_window.list_idle`` (+174.5 ps each). In a timing session on both
final layouts, the worst path to ``builder_pop_ok`` started in 1.0 at
``u_builder.u_frames.frame_count[2]`` (+232.8 ps) and now starts at
``u_builder.u_merge.mac_tvalid``, whose QN takes 180.0 ps to six loads and
then drives an inverter of 81.1 ps. The new ``builder_idle`` logic reads
``mac_tvalid``.

In a clean clone of the branch on 8 threads, ``make gds-1.1`` took 279 s to
rebuild 1.0 to GDS, then 16 s for synthesis, 43 s for the ECO, 19 s for the
final report and 23 s for the GDS. It gave the same 1.0 ``6_final.def`` and
the same ECO ``6_final.def`` and ``6_final.v`` as the working tree.

Sign-off
--------

Two runs of the draft ``signoff/schio_fhs_1_1.toml`` judged the variant,
each with ``-j 8`` in the working tree:

* ``--only frozen,equiv,rtl,structure,crossings,placement,routing``: all
  seven passed, in 8 min 42 s. Frozen kept ports, pins, pin order, outline,
  placement and clock tree, with the 95 removed cells and the 34 new clock
  sinks as its exceptions, and counted 274 cells added, 95 removed, 0
  resized, 0 moved and 719 nets rerouted. Equivalence proved all 11,527
  registers, 222 outputs and 813 memory inputs equal to the 1.1 synthesized
  netlist, and the RTL check 11,526 registers equal to the patched RTL,
  both with ``scan_en`` at 0 and the scan outputs left out. Routing found
  0 violations, 0 opens and 0 shorts.
* ``--only slack,electrical,clocks``: all three passed, in 12 min 48 s.

==================================  ======================  ======================
Sign-off figure                     1.0 (run 25)            1.1 ECO
==================================  ======================  ======================
Setup, func, SS / TT / FF           +229.0 / +389.5 /       +191.8 / +390.5 /
                                    +445.5 ps               +451.4 ps
Hold, func and shift, SS / TT / FF  +30.5 / +20.0 / +11.8   +30.5 / +20.0 / +11.8
                                    ps                      ps
Port register skew, core_clk, SS    17.1 ps                 17.2 ps
Clock-pin slew at TT                32.8 ps                 32.8 ps
Slew at SS, worst pin               passed                  0.277 ns of 0.32
==================================  ======================  ======================

The worst setup path of sign-off at SS is the same as the flow's, from
``mac_tvalid`` to ``builder_pop_ok``.

Own checks and bad inputs
-------------------------

``make scan-check reset-check-netlist`` on the variant shifted all eight
chains (1,808 to 1,810 flops on chains 0 to 5, 535 on chain 6, 78 on
chain 7), also with the 51 capture points held unknown, and found all 18
control outputs known after reset, in 65 s. ``make eco-layout-cases`` ran
the ECO on its two bad inputs, and it stopped on each with the line that
the case plants (FLW-0998 and FLW-0976), in 46 s together.

The project's equivalence target on the ECO's ``6_final.v`` against the
patched RTL first ended with no answer after 19 min on 8 threads (exit 2,
``no relation between the registers was found``), where the 1.1
synthesized netlist took 22 s and the 1.0 final netlist against the 1.0 RTL
20 s. The ECO keeps the 1.0 names of the 52 registers whose cell kind
changed, such as ``u_regs.mtu[0]$_SDFFE_PP0P_`` for the new
``u_regs.mtu[0]$_DFF_P_``. With a copy of the netlist under the new names,
which ``make eco-equiv`` now writes, the proof took 18 s (37 s for the
target). The names in the layout stay the 1.0 ones, so that the frozen
placement and clock tree hold, and they name a reset that these registers
no longer have.

What is open
------------

* The 1.1 bench is not in, so bench, coverage, mutants and gatesim did not
  run on 1.1, and the configuration has no faults yet.
* Of sign-off's checks, lock, design, size, macros, grid, antenna, power,
  ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and the
  project checks did not run on the ECO. The own clock, cell, pin skew and
  hand-off checks were not run on it either.
* The frozen exceptions list the names of this patch's ECO. A new patch
  gives other gate names, which must be taken from its size report.
* Of the 274 added cells, 34 are tie cells on inputs of 28 gates of the
  1.0 netlist that ``update_netlist`` kept in service with a constant
  input, and 78 are ``INVxp33``. A synthesis of the 1.1 RTL would have
  neither. The equivalence checks prove them, and they cost area and a
  little delay, not function.
