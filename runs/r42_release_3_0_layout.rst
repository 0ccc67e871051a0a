Runs 42 and 43: the release 3.0 layout
======================================

Release 3.0 lays out release 2.1's netlist (47,984 cells, sign-off's
count) on a die of 210.6 x 105.3 um (22,176 um2), 15% below 2.1's, with the
macro row moved 5.376 um west and the same ports, edges and pin order
(Schio-FHS plan, Release 3.0: area). Every run used 8 threads and started
at the floorplan unless said otherwise. The figures are the flow's own
unless a sign-off run is named.

Floorplans tried
----------------

Three versions of the floorplan were judged at placement and global
routing before one went on.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Run
     - Floorplan
     - Placement and global routing
     - Result
   * - 42a
     - Macro row 5.4 um west of 2.1's, spares on 2.1's 14 by 7 tiles, then
       13 by 8
     - 14 by 7 tiles gave 58 spare groups, 13 by 8 gave 69. Placed slack
       +147.5 ps at SS. Global routing: 1 track of overflow on 1 edge,
       setup +220.9 ps at SS, hold +10.3 ps at FF before repair. Offsets
       within 11 ps of plan
     - Detailed routing left 112 violations, all on M4 at the list table's
       pins (x 37.5 um, y 65 to 100 um), and the ECO's extraction stopped on
       21 shorts. 5.4 um is 112.5 tracks of 0.048 um, so the memory's pins
       stood half a vertical track off
   * - 42b
     - Macro row 5.376 um west (112 tracks)
     - Placement as 42a
     - The clock step stopped (``FLW-0952``): no tree net within the key
       feed's 40 um reach was early enough for the insert-key group's
       217.7 ps target. The nearest early nets stood 42 to 58 um away
   * - 42
     - As 42b, key feed reach 60 um
     - Placed slack +147.4 ps at SS. Global routing: 7 tracks of overflow on
       7 edges after the third extra pass, none in the final report, 532 mm.
       Setup +183.1 ps at SS, hold +10.3 ps at FF before repair. The
       congestion map is ``doc/congestion.png``
     - Routed with 0 violations. Went on

The congestion map of run 42 (drawn by ``make congestion-picture`` from its
``5_1_grt.odb``, the same as run 43's) shows the fullest gcells over
standard cells in channel 1 (70.7, 45.6 um) and just under bank 2, at 100%
of their horizontal tracks. The macros read at least 75%, since their M1
to M4 obstructions and the M6 straps over them count as used.

Runs 42 and 43
--------------

Sign-off's run of layout run 42 (``build/signoff/l1``) passed every check,
with setup +205.7 ps at SS and hold +12.3 ps at FF. Its review (design
review, Release 3.0, row A1) found that at FF ``cfg_clk`` could reach its
pin at most 30.4 ps before ``core_clk``, where releases 2.0 and 2.1 allowed
37.4 ps, so a top built for 2.1 would miss hold. The ECO stage now times
and repairs with ``cfg_clk``'s source 30 ps early and then 30 ps late
(``ECO_CFG_SKEW`` in ``flow/route.mk``), run 43. It added 1,557 and 270
hold buffers in its two passes, against 1,394 in run 42's ECO.

=======================================  ==================  ==================
Figure                                   Run 42              Run 43
=======================================  ==================  ==================
Setup SS / FF, flow                      +187.0 / +419.1 ps  +178.4 / +419.1 ps
Hold SS / FF, flow                       +31.5 / +12.5 ps    +31.5 / +12.5 ps
Standard cells                           8,261.1 um2         8,287.0 um2
Hold buffers (own cell check)            3.60%               3.90%
``cfg_clk`` earlier / later, FF          30.4 / 25.7 ps      58.3 / 55.1 ps
Sign-off setup SS, hold FF               +205.7 / +12.3 ps   +191.9 / +12.3 ps
=======================================  ==================  ==================

The pin skew figures are from ``make pin-skew`` with each run's sign-off
parasitics (run 42's as the review measured them). Sign-off's ``--record`` run
of layout run 43 (``build/signoff/l2``) wrote the ``schio_fhs-3.0`` rows of
``runs/signoff.csv``. All its checks passed but ``faults``, whose bench
builds failed for want of disk space in that run (the compiler could not
write its header). ``signoff run --only faults`` on the same layout then
ran them again.

Release 2.1's thinnest path, from ``u_sorter.data[0][2]`` through the
window's pop decision to ``u_regs.cfg_prb_per_frame[3]``, has +445.4 ps at
SS in run 43 with sign-off's parasitics, against +38.7 ps in 2.1. The worst
path into the frame-size registers, also the worst from ``core_clk`` to
``cfg_clk``, ends at ``u_regs.frame_size_pending`` with +320.6 ps
(``make thin-path``, which gives 2.1's +38.7 ps on 2.1's layout). In 2.1
the term ran through two spare cells and a 41 um branch at the east end of
the bank row. Here synthesis placed it with the registers.

Not checked in these runs: DRC beyond sign-off's own draw of 49 of the 242
windows (see the release record), and the hand-off views, which the release
run writes.
