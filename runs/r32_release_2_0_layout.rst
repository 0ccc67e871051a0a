Runs 32 and 33: the release 2.0 layout
======================================

Runs 32 and 33 lay out the 2.0 RTL (48,151 cells synthesized) with the
memory clock gates kept in the tree (run 31) and the spare cells (run 30).
Run 32 started at the floorplan, since the spare cell settings are in
``flow/config.mk``, and run 33 at the clock tree step. Both used 8 threads.

Run 32 placed 552 spare cells in 69 groups and its tree brought the west
memories to their plan, but the counter memory's feed reached only 67.8 ps
at SS and 25.9 ps at FF against the east row's 80 / 37 ps, 12.2 and 11.1 ps
off. The row was moved to 75 / 32 ps, the middle of what the four east
feeds reach at each corner (run 33)::

   offset u_count_mem    pins   1  arrival  184.7  early by   67.2 ps (plan 75), spread  0.0 ps
   offset u_desc_bank2   pins   1  arrival  174.4  early by   77.4 ps (plan 75), spread  0.0 ps
   offset u_count_mem    pins   1  arrival  117.8  early by   25.3 ps (plan 32), spread  0.0 ps
   offset u_desc_bank0   pins   1  arrival   92.4  early by   50.7 ps (plan 53), spread  0.0 ps

Global routing ended with 4 tracks of overflow on 4 gcell edges, and the
detailed router left no violation. The ECO stage found one endpoint under
its 10 ps hold target at FF and mended it.

Sign-off of run 33
------------------

``signoff run signoff/schio_fhs.toml -j 8 --record`` judged a copy of run
33 (``build/signoff/record33``) and wrote the figures of ``schio_fhs-2.0``
into ``runs/signoff.csv``. Every check passed but one item of ``faults``::

   PASS  power        5 of 5 items passed, 1339 s
   PASS  frozen       4 of 4 items passed, 445 s
   PASS  drc          3 of 3 items passed, 1650 s
   ERROR faults       8 of 9 items passed, 795 s
           error intake_no_queue_room_unit: the command fails without the fault: ERROR: rtl/fhs_sram_2p.sv:38: [ProcAssertFail] concurrent assertion failed
   SIGNOFF FAIL schio_fhs-2.0 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The queue check's own testbench left the list table's new ``scan_en`` port
open, so the read gate's test enable was unknown and the gates' new
assertion fired without the fault. Tied low, ``make queue-check`` passes
again, and the release run 34 judged the fault once more.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 29)
     - Run 33
   * - Power, workload at SS
     - 51.55 mW
     - 34.50 mW
   * - Setup func SS / TT / FF
     - +169.4 / +390.0 / +446.4 ps
     - +254.5 / +385.3 / +425.3 ps
   * - Hold func SS / TT / FF
     - +30.5 / +20.0 / +11.8 ps
     - +32.2 / +20.7 / +12.6 ps
   * - Setup shift SS / TT / FF
     - +976.3 / +1062.8 / +1111.7 ps
     - +917.6 / +1020.6 / +1080.6 ps
   * - IR drop at SS
     - 2.5%
     - 1.26% (7.96 mV)
   * - Port register skew, core_clk at SS
     - 17.3 ps
     - 11.6 ps
   * - Clock-pin slew at TT
     - 32.8 ps
     - 29.3 ps
   * - Worst slew at SS
     - 0.2617 ns
     - 0.2497 ns
   * - Cells, synthesized / placed
     - 47,979 / 57,629
     - 48,144 / 58,278
   * - Frozen against 1.1's final DEF
     - (start 1.0's DEF)
     - ports, pins, pin order, outline: 0 changes each

Frozen's other figures count the new layout against 1.1's: 5,349 cells
added, 4,700 removed, 32,400 resized, 52,924 moved and 62,247 nets
rerouted, none of which the configuration keeps.

The project's own checks on run 33, with the parasitics of that sign-off
run (``make own-checks``), passed: the clock check at both corners and
modes (insertion 297.8 / 167.1 ps, spread at the ``core_clk`` flops 45.7 /
24.8 ps, every offset within 7.7 ps of its plan), the cell check (hold
buffers 3.48%, SLVT 1.53%), the scan shift of all eight chains also with
the 51 capture points held unknown, the reset check on the RTL and the
netlist, and the pin skew check (``cfg_clk`` at most 25.1 ps later or
37.4 ps earlier than ``core_clk``, FF). ``make skew-schedule`` wrote
``doc/skew_schedule.rst`` from it.

Spare cells
-----------

``3_spares.rpt`` of run 33 lists the 552 spares and their places; the
count by cell is:

===========================  =====
Cell                         Spares
===========================  =====
``NAND2x1_ASAP7_75t_R``      69
``NOR2x1_ASAP7_75t_R``       69
``AOI22x1_ASAP7_75t_R``      69
``OAI22x1_ASAP7_75t_R``      69
``INVx1_ASAP7_75t_R``        69
``BUFx2_ASAP7_75t_R``        69
``SDFHx1_ASAP7_75t_R``       138
===========================  =====

One group of eight and a ``TIELOx1`` stands at the centre of each of 69
tiles of 15.74 um, on a 14 by 7 grid over the core; the 29 tiles whose
centre lies over a memory have none. ``runs/spare_cells.txt`` holds the
full list of places.
