Schio-FHS integration notes
===========================

Schio-FHS is the transmit-window scheduler of one 100GbE fronthaul port, so
the NIC holds two instances. It is a hard block, ``schio_fhs``, in ASAP7, with
its streams on the south edge and its registers, clocks, resets and scan on the
west edge. Its ports, registers and their behaviour are specified in Schio-FHS
interface. These notes give what the NIC's top level must provide and what it
receives.

This is release 2.1 of the block: release 2.0 with one functional fix, made
as a metal-only ECO on the 2.0 layout. A list popped at a cfg reset keeps the
frame size in force at its pop (Schio-FHS interface, Frame size changes).
Every cell of 2.0 keeps its master and its place, two spare cells take the
new logic, and six nets are routed again. The die, ports, pin shapes, pin
order and outline are 2.0's (and so 1.1's), which sign-off's frozen check
compares with 2.0's final DEF. Release 2.0 gated each memory's clock by its
enable, which cut the workload power from 51.5 to 34.5 mW at SS. Figures of
release 2.1 below are from its release run 39 (the README names the
commit of each release). Figures of release 2.0 are from sign-off's record
run of layout run 33 and from the release runs 34 and 35, and those of
release 1.1 from its release run 29. Figures that rest on the memories'
typical-only views are estimates.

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
other two. These are the worst slacks of release 2.1 (run 39) in the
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
     - 38.7
     - 636.4
     - ``u_regs.cfg_prb_per_frame[3]$_DFFE_PP_/D``, the same
   * - ``core_clk`` to ``cfg_clk``
     - hold
     - 107.7
     - 32.6
     - ``u_regs.axil_rdata[8]$_SDFFE_PP0P_/D``,
       ``u_regs.axil_rdata[2]$_SDFFE_PP0P_/D``
   * - ``cfg_clk`` to ``core_clk``, 1386 endpoints
     - setup
     - 277.2
     - 662.5
     - ``u_window.clamped[18]$_SDFF_PP0_/D``,
       ``u_desc_store.u_desc_bank0.g_256x128.u_macro/addr_in[7]``
   * - ``cfg_clk`` to ``core_clk``
     - hold
     - 59.2
     - 27.9
     - ``u_builder.u_frames.g_frame[1].entry[18]$_DFF_P_/D``,
       ``u_builder.u_header_mem.g_64x28.u_macro/wd_in[13]``

Release 2.0 (run 33) had 457.0 / 857.2 ps of setup from ``core_clk`` to
``cfg_clk``, to ``u_regs.axil_rdata``, and the other three figures as
above. The fix's path, from the window's pop decision to the frame-size
registers, now sets that setup slack at both corners. Against release 1.1
(run 29: setup 479.6 / 853.1 and 217.3 / 685.5 ps, hold 91.0 / 26.5 and
58.6 / 18.8 ps), both hold figures at FF grew in 2.0, and the tightest path
from ``cfg_clk`` ends at the header memory's write data, whose clock comes
32 ps before the flops' in place of 53 ps.

The skew that the top level may allow between the pins follows from these
slacks. Each limit counts the late edge at one pin against the early edge at
the other, as the top level's own timing gives them:

=====================================  ========  ========
``cfg_clk`` at its pin, at most        SS        FF
=====================================  ========  ========
later than ``core_clk``                89.8 ps   25.1 ps
earlier than ``core_clk``              61.2 ps   37.4 ps
=====================================  ========  ========

So ``cfg_clk`` must reach its pin no more than 25.1 ps after ``core_clk`` and
no more than 37.4 ps before it. FF sets both limits, as in 2.0, so a top
built for 2.0 meets 2.1's. At SS the early limit fell from 81.7 ps in 2.0,
since the fix's path has little setup slack. Release 1.1 allowed 19.2 ps
later and 28.0 ps earlier, so a top built for 1.1 meets them too.

The limits at the pins are smaller than the slacks because of the way the
two trees were matched. The block's constraints drive every input with
``BUFx4_ASAP7_75t_R``, and the ``core_clk`` pin carries more wire than the
``cfg_clk`` pin, so in the block's own timing the ``core_clk`` edge reaches
its pin 8 to 9 ps (FF) and 19 to 22 ps (SS) after the ``cfg_clk`` edge
(runs 33 and 39: ``core_clk`` 9.3 to 11.0 ps and ``cfg_clk`` 1.4 to 1.9 ps after
the edge at FF, 21.5 to 25.3 ps and 2.6 to 3.6 ps at SS). The
``cfg_clk`` tree was matched to the ``core_clk`` tree with these drivers in
place. With the edges aligned at the pins, the ``cfg_clk`` flops therefore
get theirs later than in the block's own timing. The limits above take that
offset out, and they hold for pin slews near those of that driver.

Counted as source latency on ``cfg_clk`` in the SDC instead, from the clock
edges before the drivers, the same limits are +107.7 and +32.6 ps late (SS,
FF) and -38.6 and -27.9 ps early (run 39; 2.0 had -59.1 at SS). Timed again with each of these
latencies, the slack that it eats comes out between 0.0 and 0.1 ps.

``make pin-skew`` gives these figures from the final DEF and a SPEF of the
layout in ``CHECKS_RESULTS``, each corner in an OpenROAD session of its own
with the corner's Liberty, the memories' views and the derates of the SDC.
It is one of the own checks, and ``make signoff`` runs it with sign-off's
extraction (``PIN_SKEW_SPEF_SS`` and ``PIN_SKEW_SPEF_FF``). The layout's
own SPEF gives 2 ps more on the late side at FF. The figures must be taken
again whenever the layout changes.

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

The ready and valid outputs are registers with a synchronous reset. They fall
at the first rising edge of their clock after the reset asserts, and a
transfer that completes at that edge is lost. Reset the descriptor source
with ``core_rst_n`` too, or have it send that descriptor again. In the same
way a cfg reset ends an AXI4-Lite transaction without a response, so the
master port that drives ``axil_*`` should be reset with ``cfg_rst_n``.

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
scan are on the west edge. South pins are on M5, west pins on M4. The pin
table gives the position of each pin.

Signals inside the block use M1 to M7, and its supply mesh uses M8 and M9, so
the top routes no signal across the block.

Every output comes from a register and every input goes straight into one.
The four stream handshakes (``desc_tready``, ``plreq_valid``,
``pldat_tready`` and ``mac_tvalid``) also pass one gate that holds them low
while the core reset synchronizer's output is asserted, so they fall as soon
as ``core_rst_n`` does. The port budgets in Schio-FHS plan, section Ports
and budgets, assume an input driven by ``BUFx4_ASAP7_75t_R`` and an output
load of 5 fF.

Power
-----

The supply pins are the M9 straps of the block's grid (``VDD``, ``VSS``). The
top connects its bumps or its grid to them on M9. M9 is thin in this kit,
so where the supply enters the straps matters.

The static IR drop limit of 3% per rail (18.9 mV at 0.63 V, SS) holds for this
level on its own. In a hierarchy the drops of the levels add, so the chip's
limit must be divided between the block and the levels above it. In the
block's own analysis (sign-off's power and drop checks of release 2.0, run
33) the block draws 34.5 mW on the workload at SS, 27.2 mW of it in the
memories, and drops 1.26% (7.96 mV), where release 1.1 drew 51.5 mW and
dropped 2.5%. These are estimates, since the memories' power is only what
their views and the specification's fixed figures state.

=================================  ===============  ===============
Power at SS, workload (mW)         Release 1.1      Release 2.0
=================================  ===============  ===============
Memories, fixed figures            26.000           26.000
Memory clock pins                  17.327           0.271
Memory views, other pins, leakage  0.905            0.906
Flops                              4.193            4.201
Clock tree and gates               2.410            2.441
Other cells                        0.710            0.682
Block                              51.547           34.501
=================================  ===============  ===============

The memory clock pins are what release 2.0 saves: the views charge
1.345 pJ for every edge at a clock pin, and each pin now sees an edge only
in the 0.7% to 5% of the workload's cycles in which its memory is accessed.
A memory whose chip enable already stops its array would charge far less
for an idle edge, so on silicon the saving would be a small part of this
figure (Schio-FHS plan, Release 2.0: power). The figure also holds for this
workload only: a traffic mix that accesses the memories more often draws
more, up to release 1.1's figure with every memory accessed in every cycle.
Release 2.1 draws the same 34.501 mW and drops 1.24% on VDD and 1.26% on
VSS (release run 39).

Feeding the straps
~~~~~~~~~~~~~~~~~~

Sign-off feeds each rail along the whole length of its M9 straps, as if
the top's grid joined them everywhere. With bumps the current enters the
straps at a few points, and the block's own drop then depends on the bump
pitch and on how many straps each bump reaches. ``make ir-feed`` runs
sign-off's power and drop checks on the 2.1 layout with the supplies fed
only at assumed bump sites (``flow/ir_feed.py``). Each rail's bumps lie on a
square grid, centred on the die, with the VSS grid offset by half a pitch
in both directions. A 16 um pad feeds every strap of its rail that it
covers (one or two, since a rail's straps are 10.8 um apart) at its centre
line and at its two edges, and a point feed joins only the nearest strap of
its rail at the bump's centre.

==========================  ==============  ==============  ==============
Feed, each rail             Bumps VDD/VSS   Drop VDD        Drop VSS
==========================  ==============  ==============  ==============
Along every strap           (sign-off)      1.24%           1.26%
50 um pitch, 16 um pads     15 / 8          1.70%           1.81%
50 um pitch, point feeds    15 / 8          2.14%           3.76%
100 um pitch, 16 um pads    6 / 2           3.11%           2.86%
==========================  ==============  ==============  ==============

The worst point is the header memory (161.6, 86.7 um) in every case, since
its 2 mW leave through the straps above it. The drop therefore stays within
3% only with bumps about 50 um apart on each rail whose pads spread the
current over the straps, or with a top grid that joins every strap. A
single via stack per bump is not enough at that pitch. The top's own drop
comes on top of these figures. The runs rest on the memories' stated power,
so they are estimates like the rest, and the bump grid is an assumption,
not the chip's plan.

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
flop. The table gives each chain's length and polarity in release 2.0, read
from the final netlist of run 33 (own scan check). Each chain ends on a
flop that the reset clears, so ``scan_out`` is known once the resets have
been released in functional use. Synchronizer flops and the 138 spare flops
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
``build/pnr/results/asap7/schio_fhs/eco_2_1`` and
``build/signoff/schio_fhs-2.1``. The constraint files and the check stop
unless that sign-off run judged exactly the DEF of that layout. ``make
release`` writes the views of the checkout's layout into
``build/handoff``, and those of release 2.0, whose models it compares them
with, in the rebuilt 2.0 tree (``build/releases/2.0/tree/build/handoff_2_0``).
Run 35, the release of 2.0, compared them with release 1.1's, which ``make
handoff-1.1`` writes in the rebuilt 1.1 tree
(``build/releases/1.1/tree/build/handoff_1_1``).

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
six constraint files. The TT views are new since release 2.1's hand-off,
which had the SS and FF views only, and no earlier release has them to
compare with. The
GDS, DEF, netlist and SPEF are copies of the layout's final results. The
netlist holds every logic cell and scan flop but none of the taps, filler
and decap cells, which stand in the DEF and GDS only, so it can be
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
272.601 ps, get ``set_input_delay -clock core_clk -max 832.601`` in release
2.0 (run 34). Each
file also propagates every clock, since the trees are built.

The arrivals below were measured by ``make release`` (run 34) on the
layout of release 2.0 with the parasitics of its sign-off run, and written
into ``build/handoff``. A new layout needs ``make handoff`` again after its
own sign-off run.

===========  ==============  ===================  ==============  ===================
Clock        Mean, SS (ps)   Early / late, SS     Mean, FF (ps)   Early / late, FF
===========  ==============  ===================  ==============  ===================
core_clk     252.516         232.432 / 272.601    144.120         132.317 / 155.923
cfg_clk      261.684         244.072 / 279.309    161.550         151.334 / 171.764
air_clk      141.325         131.717 / 150.932    86.230          80.492 / 91.946
scan_clk     252.175         232.759 / 271.590    144.536         133.854 / 155.220
===========  ==============  ===================  ==============  ===================

``make handoff-check`` reads each file in its own OpenROAD session, in
which the helper's folder is covered by an empty file system and any
``source`` in the file fails the check. The session times the hand-off DEF
with sign-off's parasitics of the corner, and every endpoint's worst setup
and hold slack must lie within 1 ps of that in the sign-off run's timing
results. In run 34 the largest difference was 0.0015 ps, over 48,085
endpoints in each mode and corner. The worst port slacks of ``func`` from
that run, equal to sign-off's to 0.001 ps:

=================  =======================  =======================
Ports              Setup / hold, SS (ps)    Setup / hold, FF (ps)
=================  =======================  =======================
``desc_``          331.458 / 65.410         460.470 / 25.572
``plreq_``         269.387 / 76.932         447.168 / 28.543
``pldat_``         307.234 / 66.249         425.261 / 20.911
``mac_``           308.423 / 88.115         489.911 / 34.212
``axil_``          908.849 / 96.030         1139.793 / 48.609
air_frame_start    895.942 / 116.327        985.034 / 57.719
``scan_``          408.092 / 68.853         539.782 / 27.426
resets (recovery)  917.552                  1080.570
=================  =======================  =======================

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
by under 0.001 ps. Some figures read from the models of release 2.0 by
``make handoff-check`` in run 34, at the fastest slews and the least load,
with release 1.1's of run 29 beside them:

==============================================  ===============  ===============
Arc (ps)                                        SS, 2.0 (1.1)    FF, 2.0 (1.1)
==============================================  ===============  ===============
``core_clk`` to ``mac_tvalid``, faster group    408.1 (463.7)    221.7 (250.3)
``desc_tvalid`` setup to ``core_clk``           -21.8 (-50.3)    -32.6 (-49.4)
``desc_tvalid`` hold to ``core_clk``            91.1 (122.4)     70.2 (87.7)
==============================================  ===============  ===============

Each clocked output has two timing groups to its clock pin: the first,
with ``sdf_cond : "1'b1"``, holds the smaller delays, and a top's timer
takes the smaller for hold and the larger for setup.

``make model-changes-1.1`` compares each model of the checkout with the
model of release 1.1 of the same mode and corner, table by table, with the
release's own views of 1.1 written in its rebuilt tree (``make
model-changes`` now compares them with release 2.0's). In run 35 the
models held the same 540 pins and the same 3,047 tables as 1.1's. A new
layout moves nearly all of them: 2,756 tables moved by 1 ps or more at SS
and 2,742 at FF (``func``; ``shift`` alike), 256 and 77 of them by 50 ps or
more. The changes that matter most to the top level, at SS (FF in
parentheses):

- The minimum-period arcs fell with the block's own worst paths:
  ``core_clk`` from 1102.0 to 997.2 ps (662.6 to 610.9), ``cfg_clk`` from
  1498.4 to 1328.5 ps (709.0 to 644.8), ``air_clk`` from 1046.3 to
  981.9 ps (514.6 to 488.3).
- Clock-to-output delays moved by -192.8 to +160.6 ps (-75.5 to
  +55.3), the largest on ``scan_out[6]`` (earlier) and ``axil_bvalid``
  (later). The faster group of ``mac_tvalid`` is 55.7 ps (28.6 ps) shorter,
  so a top that met hold on that path with 1.1's model must time it again.
- Setup constraints moved by -132.7 to +130.9 ps (-70.8 to +48.6), hold
  constraints by -120.2 to +62.7 ps (-52.3 to +25.9), the largest on
  ``cfg_rst_n`` and ``axil_rready``.

The port budgets of the specification hold in both releases, so a top that
kept to the budgets closes with either. One that relied on slack beyond the
budgets must run its timing again with the 2.0 models; ``build/handoff/
model_changes/`` lists every table.

LEF abstract
~~~~~~~~~~~~

The LEF and the pin table of release 2.0 are byte for byte those of
release 1.1 (run 34 against run 29), so the top's floorplan and routing
need no change.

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
  and late, 20.1 ps on ``core_clk`` at SS and 11.8 ps at FF in run 34
  (21.0 and 12.7 ps in release 1.1, run 29).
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
