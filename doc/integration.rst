Schio-FHS integration notes
===========================

Schio-FHS is the transmit-window scheduler of one 100GbE fronthaul port, so
the NIC holds two instances. It is a hard block, ``schio_fhs``, in ASAP7, with
its streams on the south edge and its registers, clocks, resets and scan on the
west edge. Its ports, registers and their behaviour are specified in Schio-FHS
interface. These notes give what the NIC's top level must provide and what it
receives.

This is release 3.1 of the block: release 3.0's floorplan, outline, pins
and pin order with a new walker, which reads a dropped list one descriptor
a cycle (Schio-FHS interface, Release). Release 3.0 walked a dropped list
one frame a cycle, so a long dropped list could hold the lists behind it
until they were dropped as late. The die is 210.6 x 105.3 um (22,176 um2).
Sign-off's frozen check compares the ports, pin shapes, pin order and
outline with 3.0's final DEF, so a top built for 3.0 takes 3.1 in the same
place with the same routes to its pins. The cells, the clock tree and the
wires are new, and the timing models with them. Release 3.0 was release
2.1's function and netlist on a die 15% smaller than 2.1's (Schio-FHS
plan, Release 3.0: area). Release 2.1 kept the frame size in force for a
list popped at a cfg reset, and release 2.0 gated each memory's clock by
its enable, which cut the workload power from 51.5 to 34.5 mW at SS.

Figures of release 3.1 below are from its release run 49 (``make release``
of commit b7c272a), which laid out the block to the final DEF of layout
run 46 (MD5 488e8909) and signed it off with the release bars, from
sign-off's record run 47 of that layout and from the own checks and
bump-feed runs named with them. Figures of release 3.0 are from its
release run 44 and layout run 43, those of release 2.1 from its release
run 39 and its bump runs (run 40), those of release 2.0 from sign-off's
record run of layout run 33 and from the release runs 34 and 35, and those
of release 1.1 from its release run 29. Figures that rest on the memories'
typical-only views are estimates.

Changes in release 3.1
----------------------

=========================  ===================================================
Item                       Release 3.1 against 3.0
=========================  ===================================================
Function                   A dropped list is walked one descriptor a cycle
                           and reported to the counters n + 5 cycles after
                           its pop (3.0: one cycle a frame), so the lists
                           behind it are popped on time. Drop counts are
                           unchanged. Every other unit is 3.0's: the ports
                           of release 2.0's RTL with the 3.1 walker equal
                           the block's at every edge in the twelve bench
                           runs of 2.0 (``make lockstep``)
Outline, pins, LEF         The same die, ports, pin shapes and pin order
                           (sign-off frozen against 3.0's final DEF, 0
                           changes of each). The LEF abstract and the pin
                           table are byte for byte 3.0's
Cells and clock tree       New placement and tree from a netlist of 49,012
                           cells (3.0: 47,984). ``core_clk`` insertion
                           285.2 / 160.9 ps (SS / FF, 3.0: 307.6 / 180.0
                           ps). The skew plan is 3.0's, and every offset
                           ends within 12.9 ps of it
Clock pin skew limits      ``cfg_clk`` may reach its pin at most 57.5 ps
                           later or 58.6 ps earlier than ``core_clk`` (FF;
                           3.0: 55.1 and 58.3 ps), so a top built for 3.0
                           meets them. Table under Clocks
Power                      34.4 mW on the workload at SS (3.0: 34.5).
                           Static drop 1.31% on VDD, fed along every strap
Scan                       The same eight chains, ports and polarity. The
                           chains were stitched again from the new
                           placement, six of 1,821 flops (3.0: 1,809), one
                           of 535 and one of 78, so patterns made for 3.0
                           must be generated again
Timing models              The same 540 pins and 3,047 tables in each model,
                           with new figures. Against 3.0's, 2,806 (SS),
                           2,781 (TT) and 2,761 (FF) tables moved by 1 ps
                           or more, 406, 214 and 107 by 50 ps or more
                           (``make model-changes``, run 49). The top level
                           must time with the 3.1 models
=========================  ===================================================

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
other two. These are the worst slacks of release 3.1 (layout run 46, own
checks of release run 49) in the ``func`` mode, timed with the parasitics
that sign-off extracted from it:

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
     - 216.6
     - 716.1
     - ``u_regs.cfg_prb_per_frame[0]$_DFFE_PP_/D``,
       ``u_regs.g_config_gate[6].u_gate.u_cell/ENA``
   * - ``core_clk`` to ``cfg_clk``
     - hold
     - 180.3
     - 64.5
     - ``u_regs.read_error$_SDFFE_PP0P_/D``,
       ``u_regs.axil_rdata[14]$_SDFFE_PP0P_/D``
   * - ``cfg_clk`` to ``core_clk``, 1211 endpoints
     - setup
     - 217.7
     - 685.7
     - ``u_window.clamped[18]$_SDFF_PP0_/D``,
       ``u_window.clamped[18]$_SDFF_PP0_/D``
   * - ``cfg_clk`` to ``core_clk``
     - hold
     - 104.9
     - 49.6
     - ``u_builder.u_frames.g_frame[3].entry[18]$_DFF_P_/D``,
       ``u_window.headroom[31]$_SDFF_PP0_/D``

Release 3.0 (run 43) had 320.6 / 715.4 ps of setup from ``core_clk`` to
``cfg_clk``, 144.6 / 56.7 ps of hold, 191.9 / 633.6 ps of setup back and
103.3 / 55.2 ps of hold back (SS / FF), and release 2.1 (run 39) 38.7 /
636.4, 107.7 / 32.6, 277.2 / 662.5 and 59.2 / 27.9 ps. The path of 2.1's
fix, from the window's pop decision to ``u_regs.cfg_prb_per_frame[3]``,
has +270.9 ps at SS in 3.1 (3.0: +445.4 ps, 2.1: +38.7 ps, ``make
thin-path``). The ECO stage repairs hold between the two clocks with
``cfg_clk``'s source 30 ps early and then 30 ps late, which keeps both hold
figures at FF above 45 ps. A layout repaired without that margin allowed
``cfg_clk`` only 30.4 ps early at FF (Schio-FHS design review, Release 3.0,
row A1).

The skew that the top level may allow between the pins follows from these
slacks. Each limit counts the late edge at one pin against the early edge at
the other, as the top level's own timing gives them:

=====================================  ==================  ==================
``cfg_clk`` at its pin, at most        SS, 3.1 (3.0)       FF, 3.1 (3.0)
=====================================  ==================  ==================
later than ``core_clk``                164.2 ps (141.9)    57.5 ps (55.1)
earlier than ``core_clk``              125.5 ps (109.3)    58.6 ps (58.3)
=====================================  ==================  ==================

So ``cfg_clk`` must reach its pin no more than 57.5 ps after ``core_clk`` and
no more than 58.6 ps before it. FF sets both limits, as in 3.0. Both are
wider than those of 3.0 (55.1 and 58.3 ps), of 2.1 and 2.0 (25.1 and
37.4 ps) and of 1.1 (19.2 and 28.0 ps), so a top built for any earlier
release meets them.

The limits at the pins differ from the slacks because of the way the two
trees were matched. The block's constraints drive every input with
``BUFx4_ASAP7_75t_R``, and the ``core_clk`` pin carries more wire than the
``cfg_clk`` pin, so in the block's own timing the ``core_clk`` edge reaches
its pin 7.0 to 9.1 ps (FF) and 16.0 to 20.7 ps (SS) after the ``cfg_clk``
edge (run 49: ``core_clk`` 8.9 to 10.5 ps and ``cfg_clk`` 1.4 to 1.9 ps
after the edge at FF, 19.5 to 23.3 ps and 2.6 to 3.5 ps at SS; 3.0: 1.6 to
3.2 ps at FF and 2.6 to 6.2 ps at SS). The ``cfg_clk`` tree was matched to
the ``core_clk`` tree with these drivers in place. With the edges aligned
at the pins, the ``cfg_clk`` flops therefore get theirs later than in the
block's own timing. The limits above take that offset out, and they hold
for pin slews near those of that driver.

Counted as source latency on ``cfg_clk`` in the SDC instead, from the clock
edges before the drivers, the same limits are +180.3 and +64.5 ps late (SS,
FF) and -104.8 and -49.6 ps early (run 49; 3.0: +144.6 and +56.7, -103.2
and -55.1 ps). Timed again with each of these latencies, the slack that it
eats comes out between 0.0 and 0.1 ps.

``make pin-skew`` gives these figures from the final DEF and a SPEF of the
layout in ``CHECKS_RESULTS``, each corner in an OpenROAD session of its own
with the corner's Liberty, the memories' views and the derates of the SDC.
It is one of the own checks, and ``make signoff`` runs it with sign-off's
extraction (``PIN_SKEW_SPEF_SS`` and ``PIN_SKEW_SPEF_FF``). The figures
must be taken again whenever the layout changes.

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
pins on M4 at 0.576 um. In releases 3.0 and 3.1 the south row runs from x
5.004 to 205.644 um, with 1.92 um from the last pin of one group to the
first of the next (2.1: 2.88 um), and the west row from y 12.060 to
93.276 um. The pin table gives the position of each pin.

Signals inside the block use M1 to M7, and its supply mesh uses M8 and M9, so
the top routes no signal across the block.

Every output comes from a register and every input goes straight into one.
The four stream handshakes (``desc_tready``, ``plreq_valid``,
``pldat_tready`` and ``mac_tvalid``) also pass one gate that holds them low
while the core reset synchronizer's output is asserted, and the five
AXI4-Lite handshakes (``axil_awready``, ``axil_wready``, ``axil_bvalid``,
``axil_arready`` and ``axil_rvalid``) one that does so with the cfg reset.
They fall as soon as ``core_rst_n`` or ``cfg_rst_n`` does. The port
budgets in Schio-FHS plan, section Ports and budgets, assume an input driven
by ``BUFx4_ASAP7_75t_R`` and an output load of 5 fF.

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

Each strap is 1.6 um wide and runs from y 2.151 to 103.149 um (final DEFs
of layout runs 43 and 46). The offsets and the 10.8 um pitch are 2.1's, since the grid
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
block's own analysis (sign-off's power and drop checks of release 3.1, record
run 47 of layout run 46) the block draws 34.4 mW on the workload at SS,
27.2 mW of it in the memories, and drops 1.31% (8.25 mV) on VDD and 1.27%
(8.03 mV) on VSS, both at the header memory. Release 3.0 drew 34.5 mW and
dropped 1.31% and 1.27%, release 2.1 34.5 mW with 1.24% and 1.26%, and
release 1.1 51.5 mW with 2.5%. These are estimates, since the
memories' power is only what their views and the specification's fixed
figures state.

=================================  ===========  ===========  ===========  ===========
Power at SS, workload (mW)         1.1          2.0, 2.1     3.0          3.1
=================================  ===========  ===========  ===========  ===========
Memories, fixed figures            26.000       26.000       26.000       26.000
Memory clock pins                  17.327       0.271        0.271        0.271
Memory views, other pins, leakage  0.905        0.906        0.905        0.905
Flops                              4.193        4.201        4.189        4.229
Clock tree and gates               2.410        2.441        2.452        2.329
Other cells                        0.710        0.682        0.717        0.703
Block                              51.547       34.501       34.533       34.437
=================================  ===========  ===========  ===========  ===========

The memory clock pins are what release 2.0 saves: the views charge
1.345 pJ for every edge at a clock pin, and each pin now sees an edge only
in the 0.7% to 5% of the workload's cycles in which its memory is accessed.
A memory whose chip enable already stops its array would charge far less
for an idle edge, so on silicon the saving would be a small part of this
figure (Schio-FHS plan, Release 2.0: power). The figure also holds for this
workload only: a traffic mix that accesses the memories more often draws
more, up to release 1.1's figure with every memory accessed in every cycle.
Release 2.1 draws what 2.0 draws to within 1 uW (release run 39). In 3.0 the
clock tree and gates drew 11 uW more, the other cells 35 uW more and the
flops 12 uW less (``flow/power_breakdown.py`` on sign-off's run of layout
run 43). In 3.1 the flops draw 40 uW more, 64 uW of it in the walker's
divider stages, and the clock tree and gates 123 uW less, with a tree of
285 ps against 308 ps at SS (``make power-breakdown`` on record run 47).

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
strap of its rail at the bump's centre. These are the drops of the 3.1
layout (``make ir-feed`` on layout run 46, run 50), with those of 3.0 (run
45) in parentheses:

==========================  ==============  ===============  ===============
Feed, each rail             Bumps VDD/VSS   Drop VDD         Drop VSS
==========================  ==============  ===============  ===============
Along every strap           (sign-off)      1.31% (1.31%)    1.27% (1.27%)
50 um pitch, 16 um pads     15 / 8          1.76% (1.76%)    1.79% (1.79%)
50 um pitch, point feeds    15 / 8          2.47% (2.47%)    2.54% (2.54%)
100 um pitch, 16 um pads    6 / 2           5.57% (5.59%)    3.18% (3.19%)
==========================  ==============  ===============  ===============

Release 2.1's die (run 40) dropped 1.24% / 1.26% along the straps, 1.70% /
1.81% at 50 um with pads, 2.14% / 3.76% with point feeds and 3.11% / 2.86%
at 100 um.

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
flop. The table gives each chain's length and polarity in release 3.1, read
from the final netlist of layout run 46 (own scan check of release run 49).
The walker's divider added 72 flops to the ``core_clk`` chains, which held
1,809 flops each in 3.0. The flow stitches the chains from the placement, so
the order of the flops along them is new in 3.1. The own reset check finds
every ``scan_out`` known once the resets have been released in functional
use, on the RTL and on the final netlist. Synchronizer flops and the 138 spare flops
are not scanned. ``scan_en`` must be 0 in functional use. In shift the
memories' clock gates are open, and the memories take the enables,
addresses and data that the chains present at each shift edge, so their
contents are lost.

=====  ============  =====  =======================================
Chain  Clock         Flops  scan_out
=====  ============  =====  =======================================
0      ``core_clk``  1821   inverted
1      ``core_clk``  1821   inverted
2      ``core_clk``  1821   inverted
3      ``core_clk``  1821   inverted
4      ``core_clk``  1821   inverted
5      ``core_clk``  1821   inverted
6      ``cfg_clk``   535    inverted
7      ``air_clk``   78     equal to scan_in
=====  ============  =====  =======================================

A full load takes 1821 shift cycles, or 18.2 us at 100 MHz.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
layout and the sign-off run that judged it, and ``make handoff-check``
checks them. The target takes the layout as it stands and never runs the
layout itself, so ``make signoff`` must have finished first.
``HANDOFF_LAYOUT`` and ``HANDOFF_SIGNOFF`` can name saved copies of the
layout's results and of the sign-off run instead of
``build/pnr/results/asap7/schio_fhs/base`` and
``build/signoff/schio_fhs-3.1``. The constraint files and the check stop
unless that sign-off run judged exactly the DEF of that layout. ``make
release`` writes the views of the checkout's layout into
``build/handoff``, and those of release 3.0, whose models it compares them
with, in the rebuilt 3.0 tree (``build/releases/3.0/tree/build/handoff_3_0``).
``make handoff-2.1``, ``make handoff-2.0`` and ``make handoff-1.1`` write
those of the earlier releases in their own rebuilt trees in the same way.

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
six constraint files. Release 3.0's rebuilt tree writes its six models, so
the TT models of 3.1 are compared with 3.0's. The trees of 2.1 and earlier
write the SS and FF views only.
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

Every view of release 3.1 belongs to its own layout. Its LEF and pin table
are byte for byte those of 3.0, but its models and constraint files must
not be mixed with those of 3.0 or an earlier release, since the clock trees
and nearly every arc moved.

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
269.143 ps, get ``set_input_delay -clock core_clk -max 829.143`` in release
3.1 (run 49; 3.0: 849.147, run 44). Each file also propagates every clock,
since the trees are built.

The arrivals below were measured by ``make release`` (run 49) on the layout
of release 3.1 with the parasitics of its sign-off run, and written into
``build/handoff``. Release 3.0's are in parentheses (run 44).

===========  ==============================  ==============================
Clock        Mean, early / late, SS (ps)     Mean, early / late, FF (ps)
===========  ==============================  ==============================
core_clk     249.309, 229.477 / 269.143      143.211, 133.218 / 153.209
             (266.423)                       (156.720)
cfg_clk      256.660, 239.928 / 273.386      157.687, 146.717 / 168.402
             (256.469)                       (156.463)
air_clk      115.371, 107.691 / 123.487      65.940, 61.381 / 70.449
             (125.827)                       (77.142)
scan_clk     248.728, 229.096 / 268.359      143.353, 132.633 / 154.076
             (264.980)                       (156.156)
===========  ==============================  ==============================

The ``core_clk`` registers are now reached 17.1 ps (SS) and 13.5 ps (FF)
earlier than in 3.0, and at SS the mean ``cfg_clk`` arrival comes 7.4 ps
after that of ``core_clk``, where in 3.0 it came 10.0 ps before it. A new
layout needs ``make handoff`` again after its own sign-off run.

``make handoff-check`` reads each file in its own OpenROAD session, in
which the helper's folder is covered by an empty file system and any
``source`` in the file fails the check. The session times the hand-off DEF
with sign-off's parasitics of the corner, and every endpoint's worst setup
and hold slack must lie within 1 ps of that in the sign-off run's timing
results. In run 49 the largest difference was 0.0016 ps, over 48,373
endpoints in each mode and corner. The worst port slacks of ``func`` from
that run, equal to sign-off's to 0.001 ps, with release 3.0's (run 44) in
parentheses:

=================  ==================================  ==================================
Ports              Setup / hold, SS (ps)               Setup / hold, FF (ps)
=================  ==================================  ==================================
``desc_``          332.480 / 49.611 (326.9 / 70.4)     463.628 / 18.927 (458.3 / 23.1)
``plreq_``         285.075 / 72.455 (224.8 / 79.6)     451.712 / 26.298 (426.1 / 25.3)
``pldat_``         238.296 / 51.643 (317.6 / 74.6)     387.098 / 12.501 (436.1 / 22.0)
``mac_``           287.265 / 80.982 (274.3 / 66.0)     476.534 / 30.609 (459.1 / 27.3)
``axil_``          938.393 / 70.472 (925.1 / 88.0)     1114.941 / 27.744 (1095.5 / 37.7)
air_frame_start    925.616 / 86.871 (896.9 / 105.6)    1005.526 / 42.595 (987.3 / 56.9)
``scan_``          319.949 / 56.327 (347.2 / 76.4)     500.656 / 22.809 (518.5 / 25.4)
resets (recovery)  983.268 (657.3)                     1116.109 (951.9)
=================  ==================================  ==================================

Every port keeps its budget. The setup slack at SS fell most on ``pldat_``
and ``scan_``, and the hold slack on ``desc_``, ``pldat_``, ``axil_`` and
air_frame_start at both corners, so a top that used slack beyond the
budgets on these ports must time them again.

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
by under 0.001 ps. Some figures read from the models of release 3.1 by
``make handoff-check`` in run 49, at the fastest slews and the least load,
with those of release 3.0 (run 44) in parentheses:

==============================================  ===============  ===============  ===============
Arc (ps)                                        SS, 3.1 (3.0)    TT, 3.1 (3.0)    FF, 3.1 (3.0)
==============================================  ===============  ===============  ===============
``core_clk`` to ``mac_tvalid``, faster group    410.7 (440.7)    290.9 (314.0)    223.1 (241.6)
``desc_tvalid`` setup to ``core_clk``           -56.7 (-48.5)    -53.7 (-51.9)    -50.6 (-49.7)
``desc_tvalid`` hold to ``core_clk``            113.2 (126.7)    94.0 (104.4)     81.4 (92.9)
==============================================  ===============  ===============  ===============

The clock-to-output arc fell by 30.0 ps at SS and 18.5 ps at FF, and the
hold constraint of ``desc_tvalid`` by 13.5 and 11.5 ps, with the trees
reaching the registers 17.1 and 13.5 ps earlier than in 3.0. A top that met
hold on ``mac_tvalid`` with less than 18.5 ps to spare at FF (30.0 ps at SS)
with 3.0's models must time it again. Release 2.1 had 408.0, -21.8 and
91.1 ps at SS and 221.7, -32.6 and 70.2 ps at FF (run 39), and release 1.1
463.7, -50.3 and 122.4 ps at SS and 250.3, -49.4 and 87.7 ps at FF (run 29).

Each clocked output has two timing groups to its clock pin: the first,
with ``sdf_cond : "1'b1"``, holds the smaller delays, and a top's timer
takes the smaller for hold and the larger for setup.

``make model-changes`` compares each model of the checkout with the model
of release 3.0 of the same mode and corner, table by table, with the
release's own views of 3.0 written in its rebuilt tree (``make
model-changes-2.1``, ``make model-changes-2.0`` and ``make
model-changes-1.1`` compare them with the earlier releases). In release run
49 the 3.1 models held the same 3,047 tables in each mode as 3.0's, with
none gone or added. 2,806 (SS), 2,781 (TT) and 2,761 (FF) of them moved by
1 ps or more, 406, 214 and 107 by 50 ps or more. The ``cfg_clk`` minimum
period rose from 1,363.4 to 1,687.4 ps at SS (906.6 to 1,116.6 at TT,
649.8 to 801.5 at FF), still well inside its 2,482.4 ps period, and the
``core_clk`` one fell from 804.7 to 770.4 ps at TT. The recovery of
``core_rst_n`` fell by up to 305 ps at SS, and the slowest output
transitions of ``axil_wready`` fell by up to 261 ps at FF. The check of
run 49 found the same 540
pins in every model as in the DEF, setup and hold on all 229 stream inputs
and a ``core_clk`` arc on all 181 stream outputs, with clock-to-output
falling from SS to TT to FF on all 228 clocked outputs. A new layout moves
nearly every table. In run 44 the models of release 3.0 had 2,811 (SS) and
2,789 (FF) tables moved by 1 ps or more against 2.1's, 745 and 227 by 50 ps
or more, and in run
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
beyond the budgets must run its timing again with the 3.1 models, and
``build/handoff/model_changes/`` lists every table that moved.

LEF abstract
~~~~~~~~~~~~

The LEF and the pin table of release 3.1 are byte for byte those of 3.0
(both written from their layouts, 3.0's in its rebuilt tree, and compared
with ``cmp``), so a top built for 3.0 keeps its floorplan and its routes to
the block. The outline is 210.6 x 105.3 um, and every pin stands where the
pin table puts it (see Pins and placement). Those of releases 1.1 to 2.1
were byte for byte alike, and 3.0's were new. In run 49 the LEF held the
DEF's 542 ports and the pin table its 540 signal ports, in name and
direction. The obstruction stood in 132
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
  and late, 19.8 ps on ``core_clk`` at SS and 10.0 ps at FF in run 49
  (3.0: 22.7 and 12.4 ps, run 44).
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
  all lists waiting for release are dropped and counted. Each dropped list
  of n descriptors holds the next pop for n + 5 ``core_clk`` cycles and
  until the counters take its report, so a burst of short dropped lists
  drains at one list every eight cycles at most.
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
