Run 30: spare cells
===================

Release 2.0 is laid out anew, so its base layers carry spare cells for later
metal-only changes. ``flow/spares.tcl`` runs after the timing-driven global
placement (``POST_GLOBAL_PLACE_TCL``), before placement repair and detailed
placement. It puts one group of eight spares and a tie cell at the centre of
each tile of a 14 by 7 grid over the core, wherever the group fits on one
row. The spare cells section of the plan gives the sizes and the rules.

These runs came before the clock tree step kept the memories' clock gates
(run 31), so their memories were clocked in every cycle and their final
netlists are not equivalent to the RTL. Their figures stand for the spare
cells only.

Both runs used the 2.0 RTL (48,151 cells synthesized) and
ran ``make final NUM_CORES=4`` from the floorplan. Run 30a is the same flow
with ``POST_GLOBAL_PLACE_TCL=`` on the command line and ``PNR_DIR`` in a
folder of its own, so it has no spares. The placement log of run 30 reads::

   [INFO FLW-0965] Placed 552 spare cells in 69 groups of 8, one for each tile of 15.74 by 15.74 um, with 69 tie cells.
   [INFO FLW-0967] 29 tiles have no row at their centre and no group: 3_2, 5_2, 6_2, 8_2, 9_2, ...

and ``make layout-check`` on its ``3_place.def``::

   PASS  552 spare cells, 69 groups of 8, 1.03% of 53537 standard cells (0.9% to 1.1%)
   PASS  spare groups in 69 of 98 tiles, none elsewhere (as expected)
   PASS  every point on a row within 30 um of a spare of each master (farthest 25.2 um, SDFHx1_ASAP7_75t_R at (152.3, 80.5))
   INFO  spare cells by quadrant: south-west 151, south-east 167, north-west 105, north-east 129
   PASS  every spare input on a spare tie cell (0 are not)
   PASS  no spare output in use (0)
   PASS  every flop is scanned but synchronizers and reset synchronizers (60 not scanned, 138 idle spares left out)

The north quadrants hold fewer spares because the memories take most of
their rows. OpenROAD's ``check_placement`` found nothing on ``3_place.def``
(it stopped on a spare moved onto its neighbour, as a test of the command),
and sign-off's placement check passed on the final DEF. The tree builder
took the same sinks in both runs (10,914 on ``core_clk``, 541 on
``cfg_clk``, 80 on ``air_clk``), so no spare flop was clocked, and its log
has no error. After the tree stage the database still holds 552 spares and
69 tie cells, the 414 spare gates ``dont_touch`` and the 138 spare flops with
their clock on a tie net. On the final DEF every spare item of the layout
check passes as well.

The first version of the run used ``DFFHQNx1`` as the spare flop. It placed
and passed the tree stage in the same way, but such a flop cannot join a scan
chain, while release 1.1 put every new register on one. The spare flops are
now ``SDFHx1``.

The clock check failed every scene on run 30 before it left idle spares out::

   FAIL  every clock sink has a clock arrival (138 have none, first spare_07_1_7/CLK)

With the change it passes all four scenes.

==================================  ==================  ==================
Figure                              Run 30a, no spares  Run 30, spares
==================================  ==================  ==================
Instances before placement repair   56,741              57,362
Setup after placement repair (ps)   +113.4              +122.6
Setup SS / FF, tree stage (ps)      +155.9 / +339.9     +151.4 / +366.3
Setup SS / FF, final (flow, ps)     +184.9 / +441.3     +241.9 / +404.1
Hold SS / FF, final (flow, ps)      +30.2 / +11.8       +37.5 / +13.5
Overflow, router DRC                2, 0                6, 0
Standard cells, final               58,001              58,269
Cell area (um2)                     8,128.9             8,241.8
Hold buffers                        4,440, 3.97%        4,051, 3.46%
core_clk insertion SS / FF (ps)     319.3 / 182.1       304.5 / 173.4
core_clk spread SS / FF (ps)        38.5 / 24.3         31.2 / 18.3
Time, floorplan to final            4:51                5:15
==================================  ==================  ==================

No timed path passes through a spare, since their outputs are open, so we
take the differences in timing and hold buffers as those of a different
placement. The spares add 93.6 um2. In run 30 the layout check and its four
bad inputs, the clock, cell and scan checks, the reset check on the netlist
and the equivalence of ``3_place.v`` passed. Sign-off's placement, structure
and electrical checks passed on the final layout (``--only
structure,placement,electrical``) with no entry for the spares, and early
sign-off of ``3_place.def`` passed its five checks as in ``make ci``.

Not checked here: the GDS, DRC, LVS and the other sign-off checks, and a
metal-only change that takes a spare. ``dont_touch`` is not written to the
DEF, so the layout check cannot see it. The share bound of the count item
was not seen to fail alone, because the bad input fails the count as well.

The final netlist of both runs is not equal to the RTL by equivalence, which
reports its first difference at ``rclk`` of ``u_list_mem``. Synthesis
clocks each memory pin through the clock gate that release 2.0 added. The
clock tree stage takes every memory clock pin off its net and hangs it on an
offset feed from the tree, so all seven memories are clocked from their
offset buffers and the eight gates drive nothing. That is a fault of the
clock tree stage with the 2.0 RTL, and the spares do not cause it.
