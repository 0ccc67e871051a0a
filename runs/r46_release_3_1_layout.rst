Runs 46 and 47: the release 3.1 layout
======================================

Release 3.1 changes the walker alone: a dropped list is read one
descriptor a cycle, and a divider behind the bank read counts its frames
(Schio-FHS plan, Special cases). The layout keeps release 3.0's floorplan,
settings and pin table and starts again from the netlist of the 3.1 RTL.
Every run used 8 threads. The figures are the flow's own unless a sign-off
run is named.

The fault
---------

Release 3.0's walker read a dropped list's next descriptor only once the
frame count of the one before it had been worked off, one
``PRB_PER_FRAME`` a cycle. A dropped list of 8 sections of 511 PRBs at
``PRB_PER_FRAME`` 1 therefore took 4,088 cycles, and since nothing is
popped during a walk, a list behind it whose window opened 2,440 cycles
before its deadline was dropped as late. The bench's new ``drop_walk``
test shows it on release 3.0's walker (``walker_drop_per_frame`` in
sign-off's faults):

::

   ERROR dropped list carrier 5 slot 0 of 8 descriptors popped in cycle 54656: no drop report by cycle 54673, n + 8 = 16 cycles after the pop
   ERROR drop walk: list carrier 40 slot 1 deadline 34863 was not sent by its deadline, behind a dropped list of 8 descriptors (4088 frames) on carrier 5; its window opened in cycle 54679
   ERROR drop walk: carrier 5 drops +0 read 2462 cycles after the window opened, expected +4088 for 8 dropped descriptors

With the new walker the same list behind is sent 5 cycles after its window
opens, and every dropped list in the twelve own bench runs is reported
n + 5 cycles after its pop (``make bench-check`` at commit b78f6d0).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Run
     - Netlist and flow
     - Flow figures
     - Result
   * - 46a
     - First 3.1 walker, whose frame count also rounded a quotient of 0
       up. 3.0's flow
     - Routed. The ECO stage found ``axil_wready`` without its own buffer
     - Stopped in the ECO stage (``RSZ-3003``). The clock step had buffered
       ``axil_wready`` with the register block's ``AND2`` behind the new
       buffer. Repair on the global routes counted the port bare, and the
       ECO could not buffer it again behind the ``dont_touch`` port buffer
   * - 46b
     - As 46a, with the port buffer fix (``flow/layout_common.tcl``:
       logic that reads an output's net moves to the buffer's input)
     - Setup +165.7 / +424.0 ps, hold +33.0 / +12.7 ps (SS / FF). The worst
       setup path at SS ends at ``u_walker.frames[18]``, through the
       divider's last stage and the addition
     - Routed with 0 violations. The rounding term was dead logic, since
       intake drops a descriptor of 0 PRBs, and was taken out of the RTL
   * - 46
     - The 3.1 RTL as released
     - Placed slack +141.2 ps at SS. Global routing: 1 track of overflow on
       1 edge after the second extra pass, none in its final report, 532 mm.
       Setup +182.3 / +362.9 ps, hold +23.5 / +10.3 ps before repair
     - Routed with 0 violations. Went on

Run 46 took 128 s from synthesis to GDS (46a 135 s to its stop, 46b 105 s
from the clock step). Its clock step moved one load off an output port and
buffered 24 ports that placement had left bare. The ECO stage found 18
endpoints below its 10 ps hold target or missing setup with ``cfg_clk``
30 ps early or late, added 1,219 hold buffers and trimmed the insert-key
offset from +7.6 / +5.9 to -2.3 / +2.3 ps off its plan.

=======================================  ===================  ===================
Figure                                   Release 3.0, run 43  Release 3.1, run 46
=======================================  ===================  ===================
Cells from synthesis                     47,984               49,012
Setup SS / FF, flow                      +178.4 / +419.1 ps   +177.3 / +384.4 ps
Hold SS / FF, flow                       +31.5 / +12.5 ps     +32.3 / +12.8 ps
Router violations                        0                    0
=======================================  ===================  ===================

The cell counts are sign-off's. The worst setup path of run 46 at SS, in
the flow's timing, ends at ``u_window.credit[45]`` (+177.3 ps), with the
walker's count next.

Run 47: sign-off's record
-------------------------

Sign-off's ``--record`` run of layout run 46 (``build/signoff/schio_fhs-3.1``,
8 threads, 24 minutes) wrote the ``schio_fhs-3.1`` rows of
``runs/signoff.csv``:

::

   PASS  frozen       4 of 4 items passed, 98 s
   PASS  slack        42 of 42 items passed, 118 s
   PASS  bench        17 of 17 items passed, 437 s
   PASS  coverage     7 of 7 items passed, 546 s
   PASS  drc          3 of 3 items passed, 725 s
   PASS  mutants      2 of 2 items passed, 888 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 577 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS schio_fhs-3.1: 30 passed; not applicable: antenna, rebuilt, levels, record

[frozen] against release 3.0's final DEF, rebuilt by ``make gds-3.0``,
kept ports, pin shapes, pin order and outline with 0 changes of each. Its
other figures count the new placement and are not kept: 6,399 cells added,
6,109 removed, 34,044 resized, 53,339 moved and 63,718 nets rerouted.

=======================================  ===================  ===================
Sign-off figure                          Release 3.0, run 44  Release 3.1, run 47
=======================================  ===================  ===================
Setup, func, SS / TT / FF                +191.9 / +356.7 /    +196.0 / +333.9 /
                                         +426.1 ps            +387.1 ps
Hold, func, SS / TT / FF                 +31.4 / +19.1 /      +32.1 / +21.4 /
                                         +12.3 ps             +12.5 ps
Hold, shift, FF                          +12.3 ps             +11.9 ps
Port register skew, core_clk, SS         14.3 ps              7.3 ps
Clock-pin slew, TT                       31.8 ps              36.9 ps
Standard cells                           8,287.0 um2          8,306.7 um2
Cells placed                             59,465               59,755
Signal wire                              412.5 mm             411.9 mm
Power, workload at SS                    34.533 mW            34.437 mW
Static drop, VDD                         1.31%                1.31%
Mutants, all / control                   28 / 30, 19 / 20     28 / 30, 19 / 20
=======================================  ===================  ===================

The surviving mutants are release 3.0's three (``fhs_sync.sv:24``,
``fhs_sorter.sv:272`` and ``fhs_list_table.sv:44``). The twelfth fault,
``walker_drop_per_frame``, was caught by run 2's ``drop_walk``, and
``intake_no_queue_room`` is now caught there first, by the S1 case beside
the dropped walk. The record run is not a ``--release`` run, so the
release-only fault ``gray_bus_unbounded`` did not run.

Not checked in these runs: DRC beyond sign-off's own draw of 49 of the 242
windows, and the hand-off views and the area report, which the release run
writes.
