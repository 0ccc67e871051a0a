Schio-FHS integration notes
===========================

Schio-FHS is the transmit-window scheduler of one 100GbE fronthaul port, so
the NIC holds two instances. It is a hard block, ``schio_fhs``, in ASAP7, with
its streams on the south edge and its registers, clocks, resets and scan on the
west edge. Its ports, registers and their behaviour are specified in Schio-FHS
interface. These notes give what the NIC's top level must provide and what it
receives.

This is release 3.0 of the block: release 2.1's function and netlist, cycle
for cycle, in a new layout on a die 15% smaller (Schio-FHS plan, Release 3.0:
area). The die is 210.6 x 105.3 um (22,176 um2), where 2.1 took 228.96 x
114.48 um (26,211 um2). The ports stand on the same edges in the same order,
which sign-off's frozen check compares with 2.1's final DEF, but every pin,
the macros, the supply straps and the clock tree have moved. A top built for
2.1 therefore needs a new floorplan around the block, new routes to its pins
and supplies, and the 3.0 timing models. Release 2.1 was release 2.0 with one
functional fix, made as a metal-only ECO: a list popped at a cfg reset keeps
the frame size in force at its pop (Schio-FHS interface, Frame size changes).
Release 2.0 gated each memory's clock by its enable, which cut the workload
power from 51.5 to 34.5 mW at SS.

Figures of release 3.0 below are from sign-off's record run of layout run 43
and the own checks on that layout, and those of its hand-off views from its
release run 44 (``make release`` of commit 5bfdbba). The release run laid
the block out again to a final DEF identical to that of run 43, and its
sign-off passed with the release bars, so the figures of run 43 hold for
the release. Figures of release 2.1 are from its release run 39 and its
bump runs (run 40), those of release 2.0 from sign-off's record run of
layout run 33 and from the release runs 34 and 35, and those of release 1.1
from its release run 29. Figures that rest on the memories' typical-only
views are estimates.

Changes in release 3.0
----------------------

=========================  ===================================================
Item                       Release 3.0 against 2.1
=========================  ===================================================
Function                   Unchanged, cycle for cycle. The layout starts from
                           the netlist that synthesis makes of 2.1's RTL, and
                           sign-off proves the final netlist equal to it and
                           to the RTL
Outline and die            210.6 x 105.3 um, 22,176 um2 (2.1: 228.96 x
                           114.48 um, 26,211 um2). The core is 201.96 x
                           100.98 um, with the margins of 2.1 (4.32 um east
                           and west, 2.16 um north and south). The memories
                           keep their order along the bank row, which moved
                           5.376 um west
Pins                       The same 540 ports on the same edges and layers,
                           in the same order and at the same pitch (sign-off
                           frozen against 2.1's final DEF, 0 changes of ports
                           and of pin order). Every pin moved. The south
                           groups stand 30 tracks apart instead of 50, so
                           ``desc`` moved 7.728 um west, ``plreq`` 8.688 um,
                           ``pldat`` 9.648 um and ``mac`` 10.608 um. The west
                           row stays centred on its edge, 4.608 um further
                           south. The pin table is new
LEF abstract               New size and pin positions, with obstructions and
                           pin pockets made as for 2.1 and checked in run 44
                           (see LEF abstract). The LEF and pin table of 2.1
                           don't fit 3.0
Supply straps              18 VDD and 19 VSS straps on M9 (2.1: 20 and 21),
                           with 2.1's pitch and offsets: VDD at x = 12.42 +
                           10.8k um and VSS at x = 7.02 + 10.8k um. The die
                           is 19.5 pitches wide, so two instances must stand
                           5.4 um apart or be fed apart (see Power)
Clock tree                 New. ``core_clk`` insertion 307.6 / 180.0 ps (SS /
                           FF, 2.1: 297.8 / 167.1 ps). The skew plan is
                           2.1's, and every offset ends within 7.5 ps of it
Clock pin skew limits      ``cfg_clk`` may reach its pin at most 55.1 ps
                           later or 58.3 ps earlier than ``core_clk`` (FF;
                           2.1: 25.1 and 37.4 ps), so a top built for 2.1
                           meets them. Table under Clocks
Power                      34.5 mW on the workload at SS, as 2.1 (34.533
                           against 34.501 mW). Static drop 1.31% on VDD and
                           1.27% on VSS, fed along every strap (2.1: 1.24%
                           and 1.26%)
Scan                       The same eight chains, lengths, polarity and
                           ports. The chains were stitched again from the new
                           placement, so the flops follow each other in a new
                           order, and patterns made for 2.1 must be generated
                           again
Timing models              The same 540 pins, with new figures, since every
                           arc crosses the new layout and trees. At SS the
                           faster clock-to-output group of ``mac_tvalid``
                           grew from 408.0 to 440.7 ps and the hold of
                           ``desc_tvalid`` from 91.1 to 126.7 ps (run 44).
                           The top level must time with the 3.0 models.
                           Against 2.1's, 2,811 (SS) and 2,789 (FF) of the
                           3,047 tables of each mode moved by 1 ps or more,
                           745 and 227 by 50 ps or more (``make
                           model-changes``, run 44)
Blockages                  As in 2.1. The LEF blocks M1 to M9 over the whole
                           die except the pin pockets, and the top routes no
                           signal across the block
=========================  ===================================================

Changes in release 2.1
----------------------

=========================  ===================================================
Item                       Release 2.1 against 2.0
=========================  ===================================================
Function                   A cfg reset whose first ``cfg_clk`` edge claims a
                           pop leaves that list with the frame size in force
                           at its pop, where 2.0 restarted ``PRB_PER_FRAME``
                           under it. Otherwise unchanged: the ports of the
                           2.0 and 2.1 RTL are equal at every clock edge in
                           the twelve bench runs of 2.0 (``make lockstep``)
Layout                     Metal only. No cell added, removed, resized or
                           moved (sign-off frozen, base layers). Spares
                           ``spare_08_1_4`` (``INVx1``) and ``spare_09_1_0``
                           (``NAND2x1``) are used, 550 spares are left
Pins, pin order, LEF       The same ports, pin shapes, pin order and outline
                           (sign-off frozen, 0 changes of each). The LEF
                           abstract and the pin table are byte for byte 2.0's
Clock tree                 Unchanged: no clock net, driver or sink changed
Timing                     The new path from ``core_clk`` registers through
                           the window's pop decision to the ``cfg_clk``
                           frame-size registers is the block's worst setup
                           path at SS: +38.7 ps (2.0: +254.5 ps, a
                           ``core_clk`` path). Hold and every other corner
                           and mode are as in 2.0
Clock pin skew limits      ``cfg_clk`` may reach its pin at most 25.1 ps
                           later or 37.4 ps earlier than ``core_clk`` (FF),
                           as in 2.0. At SS the early limit falls from 81.7
                           to 61.2 ps, set by the new path
Power                      34.5 mW on the workload at SS, as 2.0
Scan                       The same chains, flops and order. The new gates
                           are on no chain
Timing models              The same pins and arcs (3,047 tables in each
                           model). Against 2.0's, 6 tables at SS and 4 at FF
                           moved by 1 ps or more, all of ``axil_rdata[0]``'s
                           clock-to-output arcs from ``cfg_clk``, by at most
                           2.4 ps (``make model-changes``, run 39). A top
                           timed with the 2.0 models may keep them
=========================  ===================================================

Changes in release 2.0
----------------------

=========================  ===================================================
Item                       Release 2.0 against 1.1
=========================  ===================================================
Function                   Unchanged. The ports of the 1.1 and 2.0 RTL are
                           equal at every clock edge in all twelve bench
                           runs (``make lockstep``)
Memory clocks              Each memory port is clocked only in a cycle that
                           reads or writes it. In scan shift (``scan_en``
                           high) every memory is clocked, as in 1.1, and
                           takes whatever the chains present, so a scan test
                           overwrites the header table and the counters: the
                           host must write the header table again after a
                           scan test
Pins, pin order, LEF       The same ports, pin shapes, pin order and outline
                           (sign-off frozen, 0 changes of each). The LEF
                           abstract has the same pins and size
Layout                     New: new placement, clock tree and routing, and
                           552 spare cells (six gates and two scan flops in
                           each of 69 groups, inputs tied low) for later
                           metal-only changes
Clock tree                 core_clk insertion 297.8 / 167.1 ps (SS / FF,
                           1.1: 312.0 / 179.6). The four memories at the
                           east end of the bank row are clocked 75 / 32 ps
                           before the flops, the others 100 / 53 ps as in 1.1
Clock pin skew limits      ``cfg_clk`` may reach its pin at most 25.1 ps
                           later or 37.4 ps earlier than ``core_clk`` (FF;
                           1.1: 19.2 and 28.0 ps), table under Clocks
Power                      34.5 mW on the workload at SS (1.1: 51.5 mW),
                           27.2 mW of it in the memories (1.1: 44.2 mW),
                           table under Power
Scan                       The same eight chains and ports. Chains 0 to 5
                           hold 1,809 flops each and invert, chain 6 holds
                           535 and chain 7 78 (table under Scan). The spare
                           flops are in no chain
Timing models              The same pins and arcs (3,047 tables in each
                           model), with new figures: 2,756 (SS) and 2,742
                           (FF) tables moved by 1 ps or more, 256 and 77
                           by 50 ps or more (run 35). The top level must time with
                           the 2.0 models (see Timing models below)
=========================  ===================================================

Changes in release 1.1
----------------------

=========================  ===================================================
Item                       Release 1.1 against 1.0
=========================  ===================================================
Frame size                 ``MTU``, ``PRB_BYTES`` and ``COMP`` are taken
                           between lists. Pops wait while a change is
                           pending (Schio-FHS interface, Frame size changes)
Registers                  ``FRAME_SIZE`` (0x02C) writes all three as one
                           change. ``STATUS[2]`` shows a pending change, and
                           reads of the three return the value written
cfg reset                  Holds every pop while asserted. The reset values
                           of the frame size are taken at the next list
                           boundary, not at once
Pins, pin order, LEF       Unchanged: the ECO keeps every port, pin shape
                           and the outline, which sign-off's frozen check
                           compares with the released DEF
Clock tree                 No cell or level added. 34 new registers sit on
                           existing leaf nets of their own clocks
Scan                       34 new flops, no new port: 32 in chain 6 (503 to
                           535 flops), one each in chains 2 and 3 (1809 to
                           1810 and 1808 to 1809), which turns the polarity
                           of both chains (table under Scan)
Timing models              The same pins and arcs (3,047 tables in each
                           model). Of them 304 (SS) and 165 (FF) moved by
                           1 ps or more, nearly all by under 8 ps. The
                           minimum-period arcs grew by 72 ps (``core_clk``)
                           and 175 ps (``cfg_clk``) at SS, as the worst
                           internal paths lost slack. The faster of the two
                           clock-to-output groups of ``mac_tvalid`` grew by
                           61 to 83 ps at SS and 28 to 32 ps at FF (see
                           Timing models below). ``make release`` writes the
                           list (``eco-model-changes``)
=========================  ===================================================

A driver written for 1.0 that changes the frame size only while no list is
pending works unchanged. One that changes two or three of the registers
should write ``FRAME_SIZE`` instead, so that no list is popped between the
writes, and can poll ``STATUS[2]`` to see the change taken.

Clocks
------

=============  ============  ==============================================
Pin            Frequency     Source and relation
=============  ============  ==============================================
``core_clk``   805.664 MHz   The MAC's clock, SerDes line rate over 32
``cfg_clk``    402.832 MHz   ``core_clk`` divided by 2 from the same source,
                             rising edges aligned at the block's pins
``air_clk``    491.52 MHz    Radio timebase, asynchronous to both
=============  ============  ==============================================

The block times paths between ``core_clk`` and ``cfg_clk`` as synchronous,
with one core period between a ``core_clk`` edge and the next ``cfg_clk``
edge. Any skew between the two pins comes straight off the slack of those
paths, so the divider and its routing must keep the rising edges aligned at
the pins, within the limits below. A ``cfg_clk`` edge that comes late takes
its skew from the hold slack of the paths from ``core_clk`` to ``cfg_clk``
and from the setup slack of the paths back. An early one takes it from the
other two. These are the worst slacks of release 3.0 (layout run 43) in the
``func`` mode, timed with the parasitics that sign-off extracted from it:

.. list-table::
   :header-rows: 1
   :widths: 22 8 9 9 52

   * - Paths
     - Check
     - SS (ps)
     - FF (ps)
     - Worst endpoint at SS, at FF
   * - ``core_clk`` to ``cfg_clk``, 135 endpoints
     - setup
     - 320.6
     - 715.4
     - ``u_regs.frame_size_pending$_DFFE_PP_/D``,
       ``u_regs.g_config_gate[5].u_gate.u_cell/ENA``
   * - ``core_clk`` to ``cfg_clk``
     - hold
     - 144.6
     - 56.7
     - ``u_regs.axil_rdata[2]$_SDFFE_PP0P_/D``,
       ``u_regs.latch_high[25]$_DFFE_PP_/D``
   * - ``cfg_clk`` to ``core_clk``, 1386 endpoints
     - setup
     - 191.9
     - 633.6
     - ``u_window.clamped[19]$_SDFF_PP0_/D``,
       ``u_desc_store.u_desc_bank0.g_256x128.u_macro/addr_in[4]``
   * - ``cfg_clk`` to ``core_clk``
     - hold
     - 103.3
     - 55.2
     - ``u_builder.u_frames.g_frame[0].entry[16]$_DFF_P_/D``,
       ``u_builder.u_header_mem.g_64x28.u_macro/we_in``

Release 2.1 (run 39) had 38.7 / 636.4 ps of setup from ``core_clk`` to
``cfg_clk``, 107.7 / 32.6 ps of hold, 277.2 / 662.5 ps of setup back and
59.2 / 27.9 ps of hold back (SS / FF). Its fix's path, from the window's pop
decision to ``u_regs.cfg_prb_per_frame[3]``, ran through two spare cells and
a long branch. In 3.0 that logic is part of the synthesized netlist and is
placed with the registers, and the path has +445.4 ps at SS (``make
thin-path``). Both hold figures at FF grew, by 24 and 27 ps, because the ECO
now repairs hold between the two clocks with ``cfg_clk``'s source 30 ps
early and then 30 ps late. The first 3.0 layout, repaired without that
margin, allowed ``cfg_clk`` only 30.4 ps early at FF (Schio-FHS design
review, Release 3.0, row A1).

The skew that the top level may allow between the pins follows from these
slacks. Each limit counts the late edge at one pin against the early edge at
the other, as the top level's own timing gives them:

=====================================  ==================  ==================
``cfg_clk`` at its pin, at most        SS, 3.0 (2.1)       FF, 3.0 (2.1)
=====================================  ==================  ==================
later than ``core_clk``                141.9 ps (89.8)     55.1 ps (25.1)
earlier than ``core_clk``              109.3 ps (61.2)     58.3 ps (37.4)
=====================================  ==================  ==================

So ``cfg_clk`` must reach its pin no more than 55.1 ps after ``core_clk`` and
no more than 58.3 ps before it. FF sets both limits, as in 2.1. Both are
wider than those of 2.1 and 2.0 (25.1 and 37.4 ps) and of 1.1 (19.2 and
28.0 ps), so a top built for any earlier release meets them.

The limits at the pins differ from the slacks because of the way the two
trees were matched. The block's constraints drive every input with
``BUFx4_ASAP7_75t_R``, and the ``core_clk`` pin carries more wire than the
``cfg_clk`` pin, so in the block's own timing the ``core_clk`` edge reaches
its pin 1.6 to 3.2 ps (FF) and 2.6 to 6.2 ps (SS) after the ``cfg_clk``
edge (run 43: ``core_clk`` 3.4 to 4.6 ps and ``cfg_clk`` 1.4 to 1.8 ps
after the edge at FF, 6.0 to 8.6 ps and 2.4 to 3.4 ps at SS). In 2.1 the
gap was 8 to 9 ps at FF and 19 to 22 ps at SS. The ``cfg_clk`` tree was
matched to the ``core_clk`` tree with these drivers in place. With the
edges aligned at the pins, the ``cfg_clk`` flops therefore get theirs later
than in the block's own timing. The limits above take that offset out, and
they hold for pin slews near those of that driver.

Counted as source latency on ``cfg_clk`` in the SDC instead, from the clock
edges before the drivers, the same limits are +144.6 and +56.7 ps late (SS,
FF) and -103.2 and -55.1 ps early (run 43; 2.1: +107.7 and +32.6, -38.6 and
-27.9 ps). Timed again with each of these latencies, the slack that it eats
comes out between 0.0 and 0.1 ps.

``make pin-skew`` gives these figures from the final DEF and a SPEF of the
layout in ``CHECKS_RESULTS``, each corner in an OpenROAD session of its own
with the corner's Liberty, the memories' views and the derates of the SDC.
It is one of the own checks, and ``make signoff`` runs it with sign-off's
extraction (``PIN_SKEW_SPEF_SS`` and ``PIN_SKEW_SPEF_FF``). The layout's
own SPEF gives 2.5 ps more on the late side and 1.1 ps more on the early
side at FF (run 43). The figures must be taken again whenever the layout
changes.

``air_frame_start`` is a one-cycle pulse timed on ``air_clk``, with a budget
of 900 ps.

In scan shift the chip's clock controller drives the same 100 MHz shift clock
onto all three clock pins, and the block has no clock mux.

Resets
------

Each clock has an active-low reset (``core_rst_n``, ``cfg_rst_n``,
``air_rst_n``). They may be asserted asynchronously, in any order and any
combination, and each must be held low for at least 4 cycles of its own clock.
The block releases them through synchronizers.

The MAC transmit path and the IQ buffer's read side must be reset with
``core_rst_n``. A core reset alone can cut a frame on the MAC stream without
``tlast``, and the IQ buffer would otherwise keep delivering the rest of an
old request into the new one.

Every ready and valid output, of the four streams and of the AXI4-Lite
port, passes one gate with its domain's synchronized reset. It falls as
soon as the reset asserts, and no transfer completes after that. Reset the
descriptor source with ``core_rst_n`` too, since a descriptor it still
offers may be taken after the release. A cfg reset ends an AXI4-Lite
transaction without a response, so the master port that drives ``axil_*``
should be reset with ``cfg_rst_n``.

IQ buffer
---------

The builder commits the header beats of a frame before its payload has
arrived, counting on the IQ buffer's latency. If the buffer is late, a frame
gets an idle beat in its middle, which the MAC sends as an underrun. The IQ
buffer must:

- return each request's bytes in order as ``ceil(len / 16)`` beats, the last
  with ``pldat_tlast``,
- serve requests in the order they were accepted,
- deliver the first beat of a request at most 4 cycles after the request is
  accepted, or right after the previous request's last beat if that is later,
- then deliver one beat a cycle while ``pldat_tready`` is high,
- accept new requests while earlier data are still streaming, up to the 4 that
  the block holds outstanding.

Addresses are byte addresses in an 18-bit (256 KB) space and wrap at its end.

MAC
---

The MAC stream is AXI4-Stream without idle beats inside a frame.
``mac_tready`` may be low at any time. Cycles in which it holds the block back
are not counted against the block's 7-cycle limit from release to first beat,
but long stalls make frames late, and late frames are dropped and counted. The
frame on the stream ends before the FCS, and the MAC adds preamble, FCS and
padding.

Pins and placement
------------------

The stream ports sit on the south edge, from west to east ``desc``,
``plreq``, ``pldat`` and ``mac``. Each port's bits follow the order of the
block it faces, ``desc`` and ``plreq`` ascending from west to east, ``pldat``
and ``mac`` descending. The AXI4-Lite port, the clocks, resets, frame start and
scan are on the west edge. South pins are on M5 at a pitch of 0.48 um, west
pins on M4 at 0.576 um. In release 3.0 the south row runs from x 5.004 to
205.644 um, with 1.92 um from the last pin of one group to the first of the
next (2.1: 2.88 um), and the west row from y 12.060 to 93.276 um. The pin table gives the position of each pin.

Signals inside the block use M1 to M7, and its supply mesh uses M8 and M9, so
the top routes no signal across the block.

Every output comes from a register and every input goes straight into one.
The four stream handshakes (``desc_tready``, ``plreq_valid``,
``pldat_tready`` and ``mac_tvalid``) also pass one gate that holds them low
while the core reset synchronizer's output is asserted, and the five
AXI4-Lite handshakes (``axil_awready``, ``axil_wready``, ``axil_bvalid``,
``axil_arready`` and ``axil_rvalid``) one that does so with the cfg reset.
They fall as soon as ``core_rst_n`` or ``cfg_rst_n`` does. The port budgets in Schio-FHS plan, section Ports
and budgets, assume an input driven by ``BUFx4_ASAP7_75t_R`` and an output
load of 5 fF.

Power
-----

The supply pins are the M9 straps of the block's grid (``VDD``, ``VSS``). The
top connects its bumps or its grid to them on M9. M9 is thin in this kit,
so where the supply enters the straps matters.

=====  =============  ====================================
Rail   Straps (2.1)   Centre lines, x (um)
=====  =============  ====================================
VDD    18 (20)        12.42 + 10.8k, from 12.42 to 196.02
VSS    19 (21)        7.02 + 10.8k, from 7.02 to 201.42
=====  =============  ====================================

Each strap is 1.6 um wide and runs from y 2.151 to 103.149 um (final DEF of
layout run 43). The offsets and the 10.8 um pitch are 2.1's, since the grid
is counted from the core's corner and the margins are the same, but the die
is now 19.5 pitches wide (2.1: 21.2). Two instances abutted east to west
would therefore have the second's VSS straps where the first's pattern puts
VDD, and a top grid laid out for one would meet the other's straps with the
wrong rail. The NIC's floorplan must either place the two instances on the
10.8 um grid, 5.4 um apart (or 5.4 um plus a multiple of 10.8 um), so that
the straps of both fall on one pattern, or feed each instance from its own
bumps (Schio-FHS design review, Release 3.0, row A5).

The static IR drop limit of 3% per rail (18.9 mV at 0.63 V, SS) holds for this
level on its own. In a hierarchy the drops of the levels add, so the chip's
limit must be divided between the block and the levels above it. In the
block's own analysis (sign-off's power and drop checks of release 3.0, layout
run 43) the block draws 34.5 mW on the workload at SS, 27.2 mW of it in the
memories, and drops 1.31% (8.25 mV) on VDD and 1.27% (8.02 mV) on VSS, both
at the header memory. Release 2.1 drew 34.5 mW and dropped 1.24% and 1.26%,
and release 1.1 drew 51.5 mW and dropped 2.5%. These are estimates, since the
memories' power is only what their views and the specification's fixed
figures state.

=================================  ===========  ===========  ===========
Power at SS, workload (mW)         1.1          2.0, 2.1     3.0
=================================  ===========  ===========  ===========
Memories, fixed figures            26.000       26.000       26.000
Memory clock pins                  17.327       0.271        0.271
Memory views, other pins, leakage  0.905        0.906        0.905
Flops                              4.193        4.201        4.189
Clock tree and gates               2.410        2.441        2.452
Other cells                        0.710        0.682        0.717
Block                              51.547       34.501       34.533
=================================  ===========  ===========  ===========

The memory clock pins are what release 2.0 saves: the views charge
1.345 pJ for every edge at a clock pin, and each pin now sees an edge only
in the 0.7% to 5% of the workload's cycles in which its memory is accessed.
A memory whose chip enable already stops its array would charge far less
for an idle edge, so on silicon the saving would be a small part of this
figure (Schio-FHS plan, Release 2.0: power). The figure also holds for this
workload only: a traffic mix that accesses the memories more often draws
more, up to release 1.1's figure with every memory accessed in every cycle.
Release 2.1 draws what 2.0 draws to within 1 uW (release run 39). In 3.0 the
clock tree and gates draw 11 uW more, the other cells 35 uW more and the
flops 12 uW less (``flow/power_breakdown.py`` on sign-off's run of layout
run 43).

Feeding the straps
~~~~~~~~~~~~~~~~~~

Sign-off feeds each rail along the whole length of its M9 straps, as if
the top's grid joined them everywhere. With bumps the current enters the
straps at a few points, and the block's own drop then depends on the bump
pitch and on how many straps each bump reaches. ``make ir-feed`` runs
sign-off's power and drop checks on the layout with the supplies fed only
at assumed bump sites (``flow/ir_feed.py``). Each rail's bumps lie on a
square grid, centred on the die, with the VSS grid offset by half a pitch
in both directions. A 16 um pad feeds every strap of its rail that it
covers (none, one or two, since a rail's straps are 10.8 um apart) at its
centre line and at its two edges, and a point feed joins only the nearest
strap of its rail at the bump's centre. These are the drops of the 3.0
layout (``make ir-feed`` on layout run 43), with those of 2.1 (run 40) in
parentheses:

==========================  ==============  ===============  ===============
Feed, each rail             Bumps VDD/VSS   Drop VDD         Drop VSS
==========================  ==============  ===============  ===============
Along every strap           (sign-off)      1.31% (1.24%)    1.27% (1.26%)
50 um pitch, 16 um pads     15 / 8          1.76% (1.70%)    1.79% (1.81%)
50 um pitch, point feeds    15 / 8          2.47% (2.14%)    2.54% (3.76%)
100 um pitch, 16 um pads    6 / 2           5.59% (3.11%)    3.19% (2.86%)
==========================  ==============  ===============  ===============

The worst point is the header memory (156.3, 77.5 um; 2.1: 161.6, 86.7 um)
in every case, since its 2 mW leave through the straps above it. On the
narrower die the east column of VDD bumps (x 205.3 um) lies 9.3 um from the
last VDD strap (x 196.02 um), so its pads cover no strap. Only 12 of the 15
VDD bumps feed the block at 50 um, and 4 of the 6 at 100 um, where the
nearest fed VDD strap stands 47 um west of the header memory. The drop
therefore stays within 3% only with bumps about 50 um apart on each rail,
or with a top grid that joins every strap. At 50 um one via stack per bump
now keeps both rails under 3%, but with little margin, and pads that reach
a second strap take the drop down to about 1.8%. The top's own drop comes
on top of these figures. The runs rest on the memories' stated power, so
they are estimates like the rest, and the bump grid is an assumption, not
the chip's plan.

Memory macros
-------------

The block is laid out with the kit's fakeram views, which stand in for real
macros. A real macro put in their place must behave as the models in
``models/`` do where the design relies on it:

- The list table (``fakeregfile_128x64``, one read and one write port) reads
  one 32-bit half of a word at the same edge at which its write port writes
  the other half under the write mask. The read must return the unwritten
  half intact, as the old word. A macro that corrupts or returns unknown data
  for the whole word during a masked write of the same address breaks the
  list chains (Schio-FHS design review, row P3; ``make list-collision-check``
  fails with such a model, and is listed as a miss in the README).
- Read data is used only in the cycle after the read, so a macro need not
  hold it while its clock is stopped.
- Each memory's clock is gated by its enable in the block. A macro whose
  chip enable already stops its array gains nothing from the gate, and
  loses nothing by it.

Scan
----

There are eight chains. Chains 0 to 5 hold ``core_clk`` flops, chain 6
``cfg_clk`` and chain 7 ``air_clk``, and none crosses a domain. To shift, hold
``scan_en`` at 1, drive the 100 MHz shift clock on all three clock pins, and
shift each chain from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have
an inverted output only, so a chain's output is its input inverted once per
flop. The table gives each chain's length and polarity in release 3.0, read
from the final netlist of layout run 43 (own scan check), and they are those
of 2.0 and 2.1. The flow stitches the chains from the placement, so the
order of the flops along them is new in 3.0. The own reset check finds
every ``scan_out`` known once the resets have been released in functional
use, on the RTL and on the final netlist. Synchronizer flops and the 138 spare flops
are not scanned. ``scan_en`` must be 0 in functional use. In shift the
memories' clock gates are open, and the memories take the enables,
addresses and data that the chains present at each shift edge, so their
contents are lost.

=====  ============  =====  =======================================
Chain  Clock         Flops  scan_out
=====  ============  =====  =======================================
0      ``core_clk``  1809   inverted
1      ``core_clk``  1809   inverted
2      ``core_clk``  1809   inverted
3      ``core_clk``  1809   inverted
4      ``core_clk``  1809   inverted
5      ``core_clk``  1809   inverted
6      ``cfg_clk``   535    inverted
7      ``air_clk``   78     equal to scan_in
=====  ============  =====  =======================================

A full load takes 1809 shift cycles, or 18.1 us at 100 MHz.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
layout and the sign-off run that judged it, and ``make handoff-check``
checks them. The target takes the layout as it stands and never runs the
layout itself, so ``make signoff`` must have finished first.
``HANDOFF_LAYOUT`` and ``HANDOFF_SIGNOFF`` can name saved copies of the
layout's results and of the sign-off run instead of
``build/pnr/results/asap7/schio_fhs/base`` and
``build/signoff/schio_fhs-3.0``. The constraint files and the check stop
unless that sign-off run judged exactly the DEF of that layout. ``make
release`` writes the views of the checkout's layout into
``build/handoff``, and those of release 2.1, whose models it compares them
with, in the rebuilt 2.1 tree (``build/releases/2.1/tree/build/handoff_2_1``).
``make handoff-2.0`` and ``make handoff-1.1`` write those of the earlier
releases in their own rebuilt trees in the same way.

=========  =====================================================  ============================
View       Contents                                               Path in ``build/handoff``
=========  =====================================================  ============================
GDS        Layout, macros merged                                  ``schio_fhs.gds``
DEF        Placed and routed layout with the supply grid          ``schio_fhs.def``
LEF        Abstract with pins, supply pins and obstructions       ``schio_fhs.lef``
Liberty    Timing model of one mode at one corner                 ``schio_fhs_<mode>_<corner>.lib``
SDC        Stand-alone constraints of one mode at one corner      ``schio_fhs_<mode>_<corner>.sdc``
Netlist    Final Verilog netlist with scan                        ``schio_fhs.v``
SPEF       The flow's extracted parasitics, for both corners      ``schio_fhs.spef``
Pin table  Port, edge, layer and position of each pin             ``schio_fhs_pins.csv``
=========  =====================================================  ============================

The modes are ``func`` and ``shift``, the corners ``ss`` (0.63 V, 100 C),
``tt`` (0.70 V, 25 C) and ``ff`` (0.77 V, 0 C), so there are six models and
six constraint files. The TT views came with release run 41 of the 2.1
layout, but the rebuilt release trees write the SS and FF views only, so
the TT models of 3.0 have none of an earlier release to be compared with.
The GDS, DEF, netlist and SPEF are copies of the layout's final results.
The netlist holds every logic cell and scan flop but none of the taps,
filler and decap cells, which stand in the DEF and GDS only, so it can be
simulated and timed as it is.

Which files to use
~~~~~~~~~~~~~~~~~~

The top level times the block through the model of the mode and corner at
hand, and the constraint file of the same mode and corner tells what the
block was closed against.

=====  ======  ==========================  ==========================  ======================
Mode   Corner  Model                       Constraints                 Cell libraries
=====  ======  ==========================  ==========================  ======================
func   SS      ``schio_fhs_func_ss.lib``   ``schio_fhs_func_ss.sdc``   ASAP7 SS, 0.63 V
func   TT      ``schio_fhs_func_tt.lib``   ``schio_fhs_func_tt.sdc``   ASAP7 TT, 0.70 V
func   FF      ``schio_fhs_func_ff.lib``   ``schio_fhs_func_ff.sdc``   ASAP7 FF, 0.77 V
shift  SS      ``schio_fhs_shift_ss.lib``  ``schio_fhs_shift_ss.sdc``  ASAP7 SS, 0.63 V
shift  TT      ``schio_fhs_shift_tt.lib``  ``schio_fhs_shift_tt.sdc``  ASAP7 TT, 0.70 V
shift  FF      ``schio_fhs_shift_ff.lib``  ``schio_fhs_shift_ff.sdc``  ASAP7 FF, 0.77 V
=====  ======  ==========================  ==========================  ======================

With the models, the top's own constraints define its clocks and drive the
block's pins. The models' arcs start at the block's pins and count the
clock trees in, so the top's clock arrival at ``core_clk``, ``cfg_clk`` and
``air_clk`` and its own wires give the rest. A top that times the block
flat, from the netlist and parasitics, reads the block's constraint file
for the mode and corner. Its exceptions and case analysis then apply with
the block instance's path put in front of each name, and its port budgets
show what each port of the top must meet.

Every view of release 3.0 belongs to its own layout. The LEF, pin table,
models and constraint files of 2.1 or an earlier release must not be mixed
with those of 3.0, since the pins, the clock trees and every arc moved.

Constraints
~~~~~~~~~~~

The block's own constraints (``constraints/``) set the port budgets
against the mean clock arrival at the registers, which the sign-off
command's helper measures in the session that reads them, so they can be
read only where that helper is installed. The hand-off files source
nothing. ``flow/handoff_sdc.tcl`` reads the mode's constraints on the
routed layout at one corner, with the parasitics that sign-off extracted
from it, and writes every command out again as plain SDC. Names are written
out in full, the comments come along (the reason of each exception among
them), and each file says that it is generated and from what.

Where a budget counts from the mean arrival, the file counts it from the
register that sign-off takes as the reference (the one nearest the mean)
and writes that register's arrival into the delay. A maximum input delay is
the budget plus the late arrival, a maximum output delay the budget less
it, and the minimum delays take the early arrival in the same way. The
``desc`` inputs at SS, with their 560 ps budget and a late arrival of
289.147 ps, get ``set_input_delay -clock core_clk -max 849.147`` in release
3.0 (run 44; 2.0: 832.601, run 34). Each file also propagates every clock,
since the trees are built.

The arrivals below were measured by ``make release`` (run 44) on the layout
of release 3.0 with the parasitics of its sign-off run, and written into
``build/handoff``. The means equal those of sign-off's run of layout run 43.

===========  ==============  ===================  ==============  ===================
Clock        Mean, SS (ps)   Early / late, SS     Mean, FF (ps)   Early / late, FF
===========  ==============  ===================  ==============  ===================
core_clk     266.423         243.698 / 289.147    156.720         144.323 / 169.117
cfg_clk      256.469         238.469 / 274.379    156.463         146.505 / 166.419
air_clk      125.827         117.005 / 134.643    77.142          71.791 / 82.481
scan_clk     264.980         242.505 / 287.450    156.156         144.148 / 168.163
===========  ==============  ===================  ==============  ===================

In release 2.0 (run 34), whose trees 2.1 kept, the mean arrival of
``core_clk`` was 252.516 ps at SS and 144.120 ps at FF, and that of
``cfg_clk`` 261.684 and 161.550 ps. The ``core_clk`` registers are now
reached 13.9 ps (SS) and 12.6 ps (FF) later, and at SS the mean ``cfg_clk``
arrival comes 10.0 ps before that of ``core_clk``, where in 2.0 it came
9.2 ps after it. A new layout needs ``make handoff`` again after its own
sign-off run.

``make handoff-check`` reads each file in its own OpenROAD session, in
which the helper's folder is covered by an empty file system and any
``source`` in the file fails the check. The session times the hand-off DEF
with sign-off's parasitics of the corner, and every endpoint's worst setup
and hold slack must lie within 1 ps of that in the sign-off run's timing
results. In run 44 the largest difference was 0.0016 ps, over 48,085
endpoints in each mode and corner. The worst port slacks of ``func`` from
that run, equal to sign-off's to 0.001 ps, with release 2.1's (sign-off of
run 39) in parentheses:

=================  ==================================  ==================================
Ports              Setup / hold, SS (ps)               Setup / hold, FF (ps)
=================  ==================================  ==================================
``desc_``          326.891 / 70.371 (330.6 / 66.2)     458.314 / 23.085 (460.5 / 25.6)
``plreq_``         224.804 / 79.605 (270.2 / 77.8)     426.071 / 25.326 (447.2 / 28.5)
``pldat_``         317.612 / 74.613 (308.1 / 67.1)     436.098 / 22.017 (425.3 / 20.9)
``mac_``           274.343 / 66.017 (309.2 / 88.9)     459.057 / 27.253 (489.9 / 34.2)
``axil_``          925.088 / 88.047 (908.9 / 96.0)     1095.506 / 37.745 (1139.6 / 48.8)
air_frame_start    896.860 / 105.618 (895.9 / 116.3)   987.324 / 56.897 (985.0 / 57.7)
``scan_``          347.244 / 76.423 (407.3 / 69.7)     518.454 / 25.374 (539.8 / 27.4)
resets (recovery)  657.298 (917.6)                     951.902 (1080.6)
=================  ==================================  ==================================

Every port keeps its budget. The setup slack at SS fell most on ``plreq_``,
``mac_`` and ``scan_`` and on the resets' recovery, and the hold slack on
``mac_`` at both corners and on ``axil_`` at FF, so a top that used slack
beyond the budgets on these ports must time them again.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with its own corner alone, from the
extracted layout with propagated clocks and the mode's constraints less
``set_driving_cell``. Its arcs start at the block's pins and hold no delay
of an input driver, so the top's own drivers and loads give the rest. The
models count the clock trees in (``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin). In ``shift`` one shift clock
drives all three clock pins, but a model relates every arc of a clock to
that clock's first pin, so the shift models are written with a copy of the
shift clock on each pin (``flow/handoff_shift_model.sed``). Their arcs then
start at the pin that clocks the register, ``cfg_clk`` for chain 6 and
``air_clk`` for chain 7. The port registers and their arcs are the same in
both modes, and the ``func`` and ``shift`` models of layout run 24 differed
by under 0.001 ps. Some figures read from the models of release 3.0 by
``make handoff-check`` in run 44, at the fastest slews and the least load,
with those of release 2.1 (run 39, TT from its TT views of run 41) in
parentheses:

==============================================  ===============  ===============  ===============
Arc (ps)                                        SS, 3.0 (2.1)    TT, 3.0 (2.1)    FF, 3.0 (2.1)
==============================================  ===============  ===============  ===============
``core_clk`` to ``mac_tvalid``, faster group    440.7 (408.0)    314.0 (288.6)    241.6 (221.7)
``desc_tvalid`` setup to ``core_clk``           -48.5 (-21.8)    -51.9 (-29.5)    -49.7 (-32.6)
``desc_tvalid`` hold to ``core_clk``            126.7 (91.1)     104.4 (77.9)     92.9 (70.2)
==============================================  ===============  ===============  ===============

The clock-to-output arc grew by 32.6 ps at SS and 20.0 ps at FF, and the
hold constraint of ``desc_tvalid`` by 35.6 and 22.7 ps, more than the 13.9
and 12.6 ps by which the trees now reach the registers later. A top that met
hold at the ``desc`` inputs with less than 23 ps to spare at FF (36 ps at SS)
with 2.1's models must time them again. Release 1.1 had 463.7, -50.3 and
122.4 ps at SS and 250.3, -49.4 and 87.7 ps at FF (run 29).

Each clocked output has two timing groups to its clock pin: the first,
with ``sdf_cond : "1'b1"``, holds the smaller delays, and a top's timer
takes the smaller for hold and the larger for setup.

``make model-changes`` compares each model of the checkout with the model
of release 2.1 of the same mode and corner, table by table, with the
release's own views of 2.1 written in its rebuilt tree (``make
model-changes-2.0`` and ``make model-changes-1.1`` compare them with the
earlier releases). In release run 44 the 3.0 models held the same 3,047
tables in each mode as 2.1's, with none gone or added. 2,811 (SS) and 2,789
(FF) of them moved by 1 ps or more, 745 and 227 by 50 ps or more, the most
on ``scan_out[7]``'s transition from ``air_clk`` (up to 421 ps at SS and
494 ps at FF). The TT models are
new against 2.1, which wrote SS and FF only. The check of run 44 found the same 540 pins in
every model as in the DEF, setup and hold on all 229 stream inputs and a
``core_clk`` arc on all 181 stream outputs, with clock-to-output falling
from SS to TT to FF on all 228 clocked outputs. A new layout moves nearly
every table. In run
35 the models of release 2.0 held the same 540 pins and the same 3,047
tables as 1.1's, and 2,756 tables moved by 1 ps or more at SS and 2,742 at
FF (``func``; ``shift`` alike), 256 and 77 of them by 50 ps or more. The
changes of 2.0 that mattered most to the top level, at SS (FF in
parentheses):

- The minimum-period arcs fell with the block's own worst paths:
  ``core_clk`` from 1102.0 to 997.2 ps (662.6 to 610.9), ``cfg_clk`` from
  1498.4 to 1328.5 ps (709.0 to 644.8), ``air_clk`` from 1046.3 to
  981.9 ps (514.6 to 488.3).
- Clock-to-output delays moved by -192.8 to +160.6 ps (-75.5 to
  +55.3), the largest on ``scan_out[6]`` (earlier) and ``axil_bvalid``
  (later). The faster group of ``mac_tvalid`` is 55.7 ps (28.6 ps) shorter,
  so a top that met hold on that path with 1.1's model had to time it again.
- Setup constraints moved by -132.7 to +130.9 ps (-70.8 to +48.6), hold
  constraints by -120.2 to +62.7 ps (-52.3 to +25.9), the largest on
  ``cfg_rst_n`` and ``axil_rready``.

The port budgets of the specification hold in every release, so a top that
kept to the budgets closes with any of them. One that relied on slack
beyond the budgets must run its timing again with the 3.0 models, and
``build/handoff/model_changes/`` lists every table that moved.

LEF abstract
~~~~~~~~~~~~

The LEF and the pin table of release 3.0 are new. The outline is 210.6 x
105.3 um, and every pin stands where the pin table puts it (see Pins and
placement). Those of releases 1.1 to 2.1 were byte for byte alike, so the
top's floorplan and its routes to the block must be made again for 3.0.
In run 44 the LEF held the DEF's 542 ports and the pin table its 540
signal ports, in name and direction. The obstruction stood in 132
rectangles around the 130 pockets on M4 and in 821 around the 410 on M5,
and every signal pin and its way to the die edge cleared it by 0.072 um.

The LEF blocks every layer from M1 to M9 over the whole die, since the top
must route nothing across the block, except around the signal pins. On
each pin's own layer the obstruction is cut back by the largest spacing
that the technology LEF asks of that layer, because the obstruction counts
as wide metal. On M4 and M5 that is the 0.072 um of the wide-metal entry of
the spacing table. The cut runs on to the die edge, so each pin sits in a
pocket 0.168 um wide and 0.156 um deep, and the top reaches it along the
pin's own track from outside the die. The check fails a pin when an
obstruction on its layer covers it or comes closer than that spacing to
the pin or to its way out to the edge. Its pins are those of the DEF,
``VDD`` and ``VSS`` on the M9 straps included.

Limits of the views
~~~~~~~~~~~~~~~~~~~

- The figures in the constraint files belong to one layout. They are
  measured with sign-off's extraction, while the SPEF view is the flow's
  own, so timing the block with the SPEF view does not give sign-off's
  slacks. The check times the files with sign-off's extraction only.
- OpenSTA passes no clock edge through a clock gate whose test enable is
  held at 1 while the gate's clock arcs carry their ``when`` condition, as
  the kit's libraries have them. In ``shift`` the registers behind the
  gates are then left without a clock. The check reads run-time copies of
  the sequential libraries without that condition on the gate's clock arcs
  (``flow/handoff_icg.awk``), and a top that times ``shift`` in OpenSTA needs
  the same.
- The models are checked for their pins, arcs and corners, but their
  delays are not compared with sign-off's timing. They leave out exceptions
  with ``-to`` or ``-through``, which bound paths between registers only.
- Sign-off counts each maximum delay from the reference register's late
  arrival and each minimum delay from its early one, and the files do the
  same. Against a count from the mean itself that is pessimistic for the
  inputs and optimistic for the outputs by half the spread between early
  and late, 22.7 ps on ``core_clk`` at SS and 12.4 ps at FF in run 44
  (2.0: 20.1 and 11.8 ps, run 34).
- ``VDD`` and ``VSS`` stay under the M9 obstruction.
- The abstract shows the pin alone inside its pocket. The block's own
  wires on the neighbouring tracks there are not in it, which is safe
  because the obstruction's spacing keeps the top's wires off those tracks.

Known limits
------------

- A list's tag is ``deadline[11:0]``. Two descriptors of one carrier and symbol
  slot whose deadlines differ only above bit 11 are taken as one list while it
  is open, so the host must keep the deadlines of a list equal.
- At most ``SORT_DEPTH`` lists (32 as planned) can wait for release at once.
  While the sorter is full ``desc_tready`` is low, for descriptors that would
  append to an open list too.
- The core sees the air time 4 to 6 ``core_clk`` cycles late. Lateness is
  judged against that time.
- When the air time has been invalid, after an air reset or a broken crossing,
  all lists waiting for release are dropped and counted.
- While ``PRB_PER_FRAME`` reads 0 a dropped descriptor adds 1 to its
  carrier's drop counter and not its number of frames. In release 1.1 that
  happens only with ``PRB_BYTES`` at 0 or an ``MTU`` shorter than the header,
  since no list is popped while the value is recomputed. In release 1.0 it
  also happened for up to 16 ``cfg_clk`` cycles after a cfg reset or a write
  of ``MTU``, ``PRB_BYTES`` or ``COMP``.
- The frame size is bound to a list at its pop (Schio-FHS interface, Frame
  size changes). Lists already waiting in the sorter when the host writes a
  new frame size are sent with it.
- ``MTU`` must be at most 16,365. The pacing charge counts a frame's length
  in 14 bits, so a longer frame is charged 16,384 bytes too little.
- The pacing bucket charges the frame and ``OVERHEAD`` bytes, not the MAC's
  padding. Frames shorter than 60 bytes, whose payload is under 26 bytes (24
  with ``udCompHdr``), are paced a little fast.
- Memory timing and power come from typical-only views and are estimates.
