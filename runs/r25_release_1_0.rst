Run 25: release 1.0 from a clean checkout
=========================================

``make release`` ran in a clean clone of commit bc67f58, with an empty
build folder, on 8 threads. It synthesized the RTL, ran the flow to GDS,
ran the full sign-off with the release bars (``signoff run
signoff/schio_fhs.toml -j 8 --release``), the own checks with sign-off's
extraction, the formal proofs, and wrote and checked the hand-off views.
It took 58 minutes. Synthesis and the flow to GDS took 4.5 of them, the
sign-off 45 (the faults check 17), the own checks and proofs 4, and the
hand-off views and their check 4.5.

The rebuild gave the netlist and the final DEF of run 24 exactly (the same
MD5 sums as the working build), so run 24's layout is the one released.

Sign-off
--------

::

   signoff 1.6d: schio_fhs (block, asap7); logs in build/signoff/schio_fhs
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  parasitics   3 of 3 items passed, 247 s
   PASS  electrical   13 of 13 items passed, 248 s
   PASS  slack        42 of 42 items passed, 251 s
   PASS  corners      11 of 11 items passed, 251 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  bench        17 of 17 items passed, 664 s
   PASS  coverage     7 of 7 items passed, 729 s
   PASS  crossings    6 of 6 items passed, 779 s
   PASS  power        5 of 5 items passed, 890 s
   PASS  macros       19 of 19 items passed, 1059 s
   PASS  rtl          6 of 6 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  exceptions   3 of 3 items passed, 1433 s
   PASS  constrained  19 of 19 items passed, 1434 s
   PASS  clocks       16 of 16 items passed, 1434 s
   PASS  sdc          22 of 22 items passed, 1434 s
   PASS  routing      6 of 6 items passed, 1464 s
   PASS  gatesim      24 of 24 items passed, 1484 s
   PASS  drc          3 of 3 items passed, 1525 s
   PASS  mutants      2 of 2 items passed, 1717 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 1000 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS schio_fhs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults check planted the six faults of the configuration in copies of
the project, the timing fault among them, which runs only with
``--release``. Each was caught by the item named:

- ``intake_no_queue_room_unit``: ``make queue-check``, which printed ``FAIL  write queue: a push found all 16 entries held``
- ``gray_sync_one_stage``: crossings:synchroniser/u_airtime.air_gray*
- ``intake_no_queue_room``: bench:run/test=registers,seed=11,next=queue_worst,next_seed=18
- ``builder_pop_beats``: bench:run/test=random,seed=1
- ``frames_accept_late``: bench:run/test=short_frames,seed=7,next=list_chain,next_seed=13
- ``gray_bus_unbounded``: slack:setup/func/SS

Own checks and proofs
---------------------

::

   PASS  chain 0: 1874 bits through 1808 flops
   PASS  chain 1: 1873 bits through 1809 flops
   PASS  chain 2: 1873 bits through 1809 flops
   PASS  chain 3: 1874 bits through 1808 flops
   PASS  chain 4: 1873 bits through 1809 flops
   PASS  chain 5: 1873 bits through 1809 flops
   PASS  chain 6: 3179 bits through 503 flops
   PASS  chain 7: 3604 bits through 78 flops
   SCAN SHIFT PASSED
   RESET CHECK PASSED
   PASS  offset memories matches 8 clock pins
   PASS  offset insert_key matches 24 clock pins
   PASS  core_clk insertion delay 311.8 ps, at most 350.0
   PASS  core_clk spread at 10880 flops 31.6 ps (255.2 to 286.8), at most 80.0
   PASS  cfg_clk spread at 509 flops 9.2 ps (243.3 to 252.6), at most 80.0
   PASS  air_clk spread at 80 flops 0.5 ps (137.0 to 137.5), at most 80.0
   PASS  offset memories 95.3 to 101.3 ps at 8 pins, plan 100.0 within 15.0
   PASS  offset memories at most 150.0 ps
   PASS  offset insert_key 45.5 to 48.2 ps at 24 pins, plan 50.0 within 15.0
   PASS  offset insert_key at most 150.0 ps
   CLOCK TREE PASSED
   PASS  core_clk insertion delay 179.4 ps, at most 350.0
   PASS  core_clk spread at 10880 flops 19.1 ps (146.9 to 165.9), at most 80.0
   PASS  cfg_clk spread at 509 flops 9.9 ps (146.4 to 156.3), at most 80.0
   PASS  air_clk spread at 80 flops 1.6 ps (85.8 to 87.4), at most 80.0
   PASS  offset memories 47.9 to 53.8 ps at 8 pins, plan 53.0 within 15.0
   PASS  offset insert_key 25.2 to 27.8 ps at 24 pins, plan 27.0 within 15.0
   PASS  hold buffers 3819 of 266.7 um2, 3.31% of the cell area, under 8%
   PASS  SLVT cells 995 of 57267, 1.74%, at most 32%
   CELL MIX PASSED
   SKEW SCHEDULE WRITTEN
   PASS  cfg_clk later: source latency up to +86.0 ps, the slack of core_to_cfg_hold
   PASS  cfg_clk earlier: source latency up to -57.9 ps, the slack of cfg_to_core_hold
   PIN SKEW PASSED
   PASS  cfg_clk later: source latency up to +26.5 ps, the slack of core_to_cfg_hold
   PASS  cfg_clk earlier: source latency up to -28.2 ps, the slack of cfg_to_core_hold
   INFO  cfg_clk may reach its pin up to 19.3 ps later or 37.4 ps earlier than core_clk
   STORE QUEUE PASSED
   PASS  build/formal/walker_prove
   PASS  build/formal/walker_reach
   PASS  build/formal/release_prove
   PASS  build/formal/release_reach

Hand-off views
--------------

::

   PASS  LEF pin access: all 540 signal pin shapes and their way to the die edge clear of the obstruction by 0.072 um on M4, 0.072 um on M5
   PASS  func SS: slack of all 1419 port-path endpoints within 1.0 ps of sign-off's (largest difference 0.0010 ps)
   PASS  func SS: slack of all 46514 other endpoints within 1.0 ps of sign-off's (largest difference 0.0006 ps)
   PASS  func FF: slack of all 1425 port-path endpoints within 1.0 ps of sign-off's (largest difference 0.0010 ps)
   PASS  func FF: slack of all 46508 other endpoints within 1.0 ps of sign-off's (largest difference 0.0006 ps)
   PASS  shift SS: slack of all 1419 port-path endpoints within 1.0 ps of sign-off's (largest difference 0.0015 ps)
   PASS  shift SS: slack of all 46514 other endpoints within 1.0 ps of sign-off's (largest difference 0.0010 ps)
   PASS  shift FF: slack of all 1432 port-path endpoints within 1.0 ps of sign-off's (largest difference 0.0016 ps)
   PASS  shift FF: slack of all 46501 other endpoints within 1.0 ps of sign-off's (largest difference 0.0010 ps)
   HANDOFF CHECK PASSED

Figures
-------

The figures of the README's targets table come from this run. Against
the sign-off of run 23 (the clean checkout of commit 428a43a):

=================================  ====================  ====================
Figure                             Run 23                Release 1.0 (run 24)
=================================  ====================  ====================
Setup WNS func SS / TT / FF        +132.6 / +359.7 /     +229.0 / +389.5 /
                                   +427.5 ps             +445.5 ps
Hold WNS func SS / TT / FF         +30.6 / +17.0 /       +30.5 / +20.0 /
                                   +8.0 ps               +11.8 ps
Hold WNS shift FF                  +7.8 ps               +11.8 ps
Global route, edges over           1                     0
Insert-key offset SS / FF          46.6 to 47.9 /        45.5 to 48.2 /
                                   14.6 to 15.9 ps       25.2 to 27.8 ps
Memory offsets SS / FF             96.5 to 101.4 /       95.3 to 101.3 /
                                   48.7 to 57.6 ps       47.9 to 53.8 ps
core_clk insertion SS / FF         313.0 / 179.5 ps      311.8 / 179.4 ps
core_clk spread SS / FF            23.3 / 20.7 ps        31.6 / 19.1 ps
Hold buffers, SLVT                 2.40%, 0.76%          3.31%, 1.74%
IR drop VDD / VSS                  2.45% / 2.50%         2.46% / 2.50%
Cells placed, cell area            55,705, 7,935 um2     57,267, 8,056 um2
Mutants all / control              28 / 18               28 / 19
=================================  ====================  ====================

What was not run or stays open: the DRC deck ran on its default sample of
56 of the die's 276 windows, the hand-off views have no TT corner, and the
gaps listed in the README stand.
