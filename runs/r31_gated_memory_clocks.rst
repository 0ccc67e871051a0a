Run 31: gated memory clocks in the clock tree
=============================================

Release 2.0 gates each memory port's clock by its enable. The RTL puts a
clock gate in front of each of the eight memory clock pins, and the clock
tree step had to keep those gates in the memories' offset feeds. Runs 30a
and 30 were laid out before this change, so their tree step took each memory
pin off its gate and hung it on an ungated feed. Their memories were clocked
in every cycle and their final netlists are not equivalent to the RTL (the
equivalence run of run 30 stopped at ``u_list_mem.g_128x64.u_macro.rclk``).
Their figures stand for the spare cells only.

The three trials of this run laid out the 2.0 RTL without spare cells, on 8
threads, from the clock tree step (31a from synthesis).

31a: the gate of the RTL
   The tree step takes each memory's gate off the tree in place of the
   memory pin and hangs the gate's clock input on the memory's feed, with
   the arrival read at the memory pin behind it. The RTL's gate is
   ``ICGx1``, and into the memory's 25 fF clock pin it took 170 ps with a
   380 ps slew at SS. No feed could bring a memory early: the memories came
   out 23 to 70 ps late at SS instead of 100 ps early, and the hold repair
   took 5,159 buffers (4.57% of cell area)::

      offset u_count_mem    pins   1  arrival  324.4  early by  -69.8 ps (plan 100), spread  0.0 ps
      offset u_list_mem     pins   2  arrival  277.2  early by  -22.6 ps (plan 100), spread  0.6 ps

31b: a larger gate
   The tree step swaps each memory's gate to ``ICGx5`` in SLVT
   (``CLOCK_GATE_MEMORY_CELL``), which takes about 60 ps. The west
   memories (banks 0 and 1, the list memory) reached their plan, but the
   feeds of the four at the east end of the bank row, 110 to 170 um from the
   clock port, could not. They came out 74.8 to 84.8 ps early at SS and 29.9
   to 43.0 ps at FF, against 100 and 53 ps and a tolerance of 15 ps::

      offset u_count_mem    pins   1  arrival  181.0  early by   74.8 ps (plan 100), spread  0.0 ps
      offset u_header_mem   pins   1  arrival  110.8  early by   35.1 ps (plan 53), spread  0.0 ps

31c: the east memories re-planned
   The skew plan gives the east memories a row of their own,
   ``memories_east``, at 80 ps (SS) and 37 ps (FF). Every memory came
   within 10.5 ps of its plan at both corners::

      offset u_count_mem    pins   1  arrival  184.6  early by   70.0 ps (plan 80), spread  0.0 ps
      offset u_desc_bank0   pins   1  arrival  152.5  early by  102.1 ps (plan 100), spread  0.0 ps
      offset u_count_mem    pins   1  arrival  118.5  early by   26.5 ps (plan 37), spread  0.0 ps

.. list-table::
   :header-rows: 1

   * - Trial
     - Memory offsets SS / FF (ps)
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Hold buffers
   * - 31a
     - -69.8 to -22.6 / -26.4 to +8.6
     - +242.8 / +393.2
     - +31.9 / +12.3
     - 5,159 (4.57%)
   * - 31b
     - +74.8 to +102.8 / +29.9 to +53.2
     - +163.8 / +432.9
     - +30.9 / +11.9
     - 4,059 (3.47%)
   * - 31c
     - +70.0 to +102.1 / +26.5 to +52.5
     - +192.9 / +432.8
     - +28.4 / +6.0
     - 4,031 (3.46%)

The slacks are the flow's, on the extracted layout before the ECO stage
(``6_1_eco_before.rpt``), and the ECO stage then mended the hold at FF.

The full sign-off ran on a copy of trial 31c (``signoff run
signoff/schio_fhs.toml -j 8``, 36 minutes). Every check but one passed; the
record check failed because ``runs/signoff.csv`` had no row for
``schio_fhs-2.0`` yet::

   PASS  power        5 of 5 items passed, 1170 s
   PASS  frozen       4 of 4 items passed, 304 s
   PASS  faults       7 of 7 items passed, 711 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL schio_fhs-2.0 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 29)
     - Trial 31c
   * - Power, workload at SS
     - 51.55 mW
     - 34.35 mW
   * - Memory clock pins
     - 17.33 mW
     - 0.27 mW
   * - Setup func SS / TT / FF
     - +169.4 / +390.0 / +446.4 ps
     - +202.2 / +372.3 / +437.8 ps
   * - Hold func SS / TT / FF
     - +30.5 / +20.0 / +11.8 ps
     - +34.6 / +21.4 / +12.2 ps
   * - IR drop
     - 2.5%
     - 1.26%
   * - Port register skew, core_clk at SS
     - 17.3 ps
     - 11.6 ps

The memory clock pins' figure is from ``make power-breakdown`` on the
trial's sign-off folder. The IR drop falls with the memories' clock current.
The mutant draw and its four survivors are those of release 1.1, and all
seven faults were caught. Trial 31c has no spare cells, so it is not the
release layout.
