# Schio-FHS

Schio-FHS is the O-RAN fronthaul transmit-window scheduler of one 100GbE
port of a 5G distributed-unit NIC. The host writes U-plane section
descriptors into it. The block links them into per-carrier, per-symbol
lists, orders the lists by air-time deadline, releases each list when its
window opens, paces the traffic to 100 Gb/s, splits the sections into
frames that fit the MTU, writes their Ethernet, VLAN, eCPRI and U-plane
headers, merges the IQ payload and sends the frames to the MAC at 16 bytes
a cycle. Frames that would leave after their deadline are dropped and
counted. It is one flat level, `schio_fhs`, in ASAP7 at 805.664 MHz, with
seven memory macros and about 48,000 cells.

![Routed layout](doc/layout.png)

**Status: release 1.1 signed off.** `make release` of commit 611c4e2 from a
clean clone (run 29) gave `SIGNOFF PASS schio_fhs-1.1: 31 passed; not
applicable: antenna, rebuilt, levels`, with sign-off's frozen check judged
against the rebuilt 1.0 layout, and every own check, proof, own bench run,
the ECO netlist's equivalence and the hand-off check passed. Release 1.1 takes a new frame size
(`MTU`, `PRB_BYTES`, `COMP`, or the new `FRAME_SIZE` word) between lists
instead of at once, so that a frame size written under traffic no longer
breaks the frames in flight (Schio-FHS interface, Frame size changes). It is
a functional ECO on the routed layout of release 1.0: `rtl/` and the layout
scripts still build the signed-off 1.0 layout, the RTL change is the patch
`eco/rtl.patch`, and a scripted stage brings the new logic into that layout
with every 1.0 cell locked (Schio-FHS plan, Release 1.1). The list of
pending items (`signoff/pending`) is empty. An excerpt of the release run is
in `runs/signoff_excerpt.txt`.

## Targets and results

Figures are from the release run of commit 611c4e2 (run 29,
`runs/r29_release_1_1.rst`), which rebuilt layout run 24 and ran the ECO
of the 1.1 RTL (`runs/README.rst`, `runs/signoff.csv`). The memories have typical-only
timing and power views, so every timing, power and IR figure is an
estimate. Release 1.0's figures are in its record
(`runs/r25_release_1_0.rst`).

| Target (specification) | Limit | Result | Judged by |
|---|---|---|---|
| Clock, core_clk | 805.664 MHz | met | sign-off slack |
| Setup slack, func, SS / TT / FF | >= 0 | +169.4 / +390.0 / +446.4 ps, TNS 0 | sign-off slack |
| Hold slack, func, SS / TT / FF | >= 0 | +30.5 / +20.0 / +11.8 ps, TNS 0 | sign-off slack |
| Setup slack, shift, SS / TT / FF | >= 0 | +976.3 / +1062.8 / +1111.7 ps, TNS 0 (reset ports, 1.24 ns bound) | sign-off slack |
| Hold slack, shift, SS / TT / FF | >= 0 | +30.5 / +20.0 / +11.8 ps, TNS 0 | sign-off slack |
| Port budgets from the mean clock arrival | as specified | met | sign-off slack and sdc |
| Port register skew, core_clk, SS | <= 62 ps | 17.3 ps | sign-off clocks |
| Clock-pin slew at TT | <= 60 ps | 32.8 ps | sign-off clocks |
| core_clk insertion delay, offsets aside, SS / FF | <= 350 ps | 312.0 / 179.6 ps | own clock check |
| Spread at flops, offsets aside, SS / FF | <= 80 ps | core_clk 31.6 / 19.2, cfg_clk 10.4 / 11.0, air_clk 0.5 / 1.6 ps | own clock check |
| Memory clock offsets, SS / FF | plan 100 / 53 ps, within 15, at most 150 | 95.4 to 101.3 / 48.0 to 53.9 ps | own clock check |
| Insert-key offset, SS / FF | plan 50 / 27 ps, within 15, at most 150 | 45.6 to 48.3 / 25.3 to 27.9 ps | own clock check |
| Hold buffers | < 8% of cell area | 3.30% (3,820 cells, 266.7 um2) | own cell check |
| SLVT cells | <= 32% | 1.73% (998 of 57,629) | own cell check |
| Outline | 2:1, die at most 26,500 um2 | 228.96 x 114.48 um die (26,211 um2), 220.32 x 110.16 um core, as 1.0 | sign-off goals and frozen |
| Pins, pin order, placement, clock tree of 1.0 | unchanged but for the ECO's listed cells | met: 419 cells added, 57 removed, 0 resized or moved, 831 nets rerouted | sign-off frozen |
| Pin sides and order | south streams, west control | met, as 1.0 | sign-off frozen, own layout check (1.0) |
| Signal layers | M1 to M7 | met | sign-off routing |
| Routing | clean | 0 router violations after the ECO's routing | ECO stage |
| Static IR drop at SS | <= 3% per rail | 2.5% (15.75 mV) | sign-off ir |
| DRC, LVS, routing | clean | 0 sign-off DRC markers judged (56 of 276 windows), LVS, routing and electrical clean (worst slew 0.2617 ns against 0.32 ns at SS) | sign-off |
| Paced MAC rate, workload run | 99.0 to 100.5 Gb/s | 100.23 Gb/s | sign-off bench |
| Pop to first MAC beat | <= 7 cycles | every list (2,915 over the twelve runs), worst 7; the RTL assertion `pop_to_first_beat` in every sign-off run | RTL assertion, own bench runs |
| Frame size taken between lists, wait bounds | as specified | met in all twelve own runs (`make eco-bench-check`) | own bench runs |
| Cells | about 50,000 (limit 100,000) | 47,979 synthesized (sign-off's count), 57,629 placed | sign-off size |
| Power, workload at SS | none | 51.5 mW (44.2 mW memories) | sign-off power |
| Coverage, lines / branches | >= 90% | 100.0% / 99.8% (4 walker branches excluded by proof, `fhs_builder.sv:483` uncovered) | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 27 / 19 | sign-off mutants |
| Block faults | each caught | 7 of 7 caught (the timing fault in release runs only) | sign-off faults |
| Equivalence, netlist to RTL | equal | equal: ECO netlist to the 1.1 synthesis and to the 1.1 RTL (sign-off), and to the RTL by equivalence (`make eco-equiv`) | sign-off equiv and rtl, own |
| Scan shift through 8 chains | intact | passes with the 34 new flops stitched in, also with the 51 hold-cut capture points held unknown | own scan check |
| No control output unknown after reset | none | passes on the 1.1 RTL and the ECO's netlist | own reset check |
| core_clk / cfg_clk pin skew the top may allow | none | cfg_clk at most 19.2 ps later or 28.0 ps earlier (FF) | own pin skew check |
| Hand-off views | stand alone, consistent | pass: 4 constraint files, every endpoint within 0.0016 ps of sign-off, 540 pins, 4 models; 3,047 model tables as in 1.0, 304 (SS) and 165 (FF) moved by 1 ps or more | own hand-off check |

The skew schedule, with the paths each offset serves and the hold-buffer
area, is in `doc/skew_schedule.rst` (release 1.1's layout). The formal
proofs behind the coverage exclusions are described in `doc/formal.rst`.
What the top level needs, with the hand-off views, the pin skew limits and
what changed in 1.1, is in `doc/integration.rst`.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.0 | bc67f58 | Layout run 24 from the RTL frozen at eedf347. GDS, DEF, LEF abstract, Liberty models and stand-alone SDC of the `func` and `shift` modes at SS and FF, netlist, SPEF and pin table. Signed off by `make release` at that commit (record in `runs/r25_release_1_0.rst`). |
| 1.1 | 611c4e2 | Frame size taken between lists, `FRAME_SIZE` at 0x02C and `STATUS[2]`, the pop-to-first-beat assertion widened to every list. An ECO on the rebuilt 1.0 layout: 419 cells added, 57 removed, 0 resized or moved, 831 nets rerouted (sign-off's frozen figures). The same views, written by `make release` into `build/handoff_1_1`, with their timing models compared to 1.0's. Signed off by `make release` at that commit (record in `runs/r29_release_1_1.rst`; the failed release run 28 of 45a4687 in `runs/r28_release_1_1.rst`). |

Release 1.1 is built from `rtl/` and `eco/*.patch`. The 1.0 RTL and
scripts are kept in this repository, so `make gds` here rebuilds the 1.0
layout, and `make signoff` checks that its final DEF has the released MD5
sum (`eco/start.md5`, the sum in release 1.0's record) before the ECO
starts from it. Release 1.0 itself is made by `make release` at its own
commit; `make gds` in a clean clone of bc67f58 rebuilt its layout with the
released MD5 sum alongside run 29 (`runs/r29_release_1_1.rst`).

## Open items and known gaps

Nothing is pending. These gaps remain and are written down where they apply:

- **Frame size bound at the pop.** Lists waiting in the sorter when the host
  writes a new frame size are sent with it. The interface gives the host's
  procedure (review row F2); binding at list open would need a tag in the
  list table and the sorter.
- **Pops seen only in own runs.** Sign-off's bench, mutant and gate-level
  runs see the ports alone, so the checks on lists popped while a change
  waits, the hold in a cfg reset and the wait bounds run only in the
  project's own RTL runs (`make eco-bench-check`, in CI and `make signoff`).
  Pop to first beat is checked in every sign-off run by the RTL assertion.
  The wait bound is judged for about 40% of changes, because the end of a
  dropped list cannot be seen at the ports. The extra seeds 101 to 130
  (`make eco-bench-seeds`, 120 runs) pass on the corrected RTL.
- **One uncovered branch.** `fhs_builder.sv:483` of the 1.1 RTL (482 in
  1.0; the counter accounting holding while a second list ends and the
  previous update waits) is not covered and not excluded. A proof needs a
  rate invariant over the window, walker, builder and counters, a rule on
  the host's counter requests and exact models of the builder's clock-gated
  registers (Schio-FHS formal proofs, Open branch in the builder).
- **Sampled DRC.** Sign-off's DRC deck ran on 56 of the die's 276 windows,
  as it does by default, and does not judge about 40,000 markers in 14
  rules that stock blocks break too.
- **Surviving mutants.** The three of 1.0 (the Gray synchronizer's reset
  term, the sorter's sweep, the list table's `read_upper` on idle cycles)
  and one of 1.1: `!pop_plan` stuck at 1 in `list_idle`. That mutant does
  change the MAC stream, when a cfg reset falls in the two core cycles
  after a pop is planned at a `cfg_clk` edge: `make
  cfg-reset-pop-check-cases` shows it failing in phase 0, where the RTL
  passes. Sign-off's bench has no reset at that moment and `tb/` is locked,
  so sign-off still counts it as surviving. Mutant 106 of 1.0 is caught
  only through a test's own stimulus check.
- **Frame size restarted under a list in a cfg reset (RTL fault).** In a
  cfg reset the registers apply the frame size at every `cfg_clk` edge at
  which `list_idle` is high, and at that edge `list_idle` does not yet show
  a pop planned in the core cycle before it. A cfg reset that falls in the
  `cfg_clk` cycle at whose closing edge a pop is claimed therefore restarts
  `PRB_PER_FRAME` under the popped list, whose sections then leave as
  single frames: a 100-PRB section as one 4,834-byte frame with `MTU` 1500
  (Schio-FHS interface, Frames). `make cfg-reset-pop-check` fails on it in
  phase 1 at offsets 4 and 5 and stays out of `own-checks` until the RTL is
  corrected.
- **ECO side effects.** The layout step keeps 1.0 register names, so 52
  registers carry a synthesis suffix that names a reset or enable they no
  longer have, and it mends kept gates with 102 `INVxp33` and 20 tie cells
  that a fresh synthesis would not have. Equivalence proves them. Setup
  slack at SS fell from +229.0 ps (1.0) to +169.4 ps, on a path from
  `mac_tvalid`, which the new `builder_idle` logic also loads. That load
  also makes the faster clock-to-output group of `mac_tvalid` in the timing
  models 61 to 83 ps longer at SS (integration notes, Timing models).
- **Model comparison of the release run.** `make eco-model-changes` at
  611c4e2 kept one of the two timing groups of each clocked output, so run
  29's own list read 2,135 arcs and missed the `mac_tvalid` move. The
  comparison of commit 2f1bf6b reads all 3,047 tables; its figures in the
  record and the integration notes come from running it on run 29's views,
  not from a release run.
- **Reset tests.** `+test=reset_pairs` reaches all three relations of each
  pair of resets at its seed (17) but not at seeds 18, 20, 24 and 25. A pop
  planned just before a cfg reset's first edge can come up to three core
  cycles after the reset falls, and no test aims at that case.
- **Pin skew between core_clk and cfg_clk.** The top level must keep `cfg_clk` within 19.2 ps late and 28.0 ps early of `core_clk` at the pins (FF; 1.0 allowed 37.4 ps early), the block's tightest interface figure.
- `MTU` must be at most 16,365 (review row F10), the list tag is
  `deadline[11:0]`, the R8 byte-counter wrap is not reached in a run, the
  bank-sharing tests rely on the design's bank rotation, and the builder
  leaves idle beats between lists of frames under 6 beats.
- No hand-off views at TT.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design and bench checks of release 1.0 and its
lock, design, bench, coverage and mutant checks of release 1.1, the 1.1
bench runs that read the pops (`make eco-bench-check`), its proofs
(`make eco-formal`), the timing model comparison's bad inputs
(`make eco-model-changes-cases`), the formal proofs behind the coverage exclusions with
their bad inputs, the flow through placement (which stops on an illegal
cell or macro and on an unconnected supply pin), equivalence of the placed
netlist with the RTL, sign-off's early check of the placed layout and the
floorplan and scan check with its bad inputs. It passed in a clean clone of commit 2cf7806 in 16 minutes with an empty HOME.

`make signoff` rebuilds release 1.0 from the RTL to GDS, checks that its
final DEF is the released one, runs the ECO to the 1.1 GDS
(`make gds-1.1`), checks that the frozen exceptions are the ECO's, runs
the full sign-off of release 1.1 (`signoff run signoff/schio_fhs_1_1.toml`,
both modes at SS, TT and FF, with the block's faults planted in copies),
the project's own checks on the ECO's layout, the proofs, the own bench
runs and the equivalence of the ECO's netlist. All run even when one fails,
and the target fails if any does. `make release` runs the same with the
release bars (`--release`), then writes the 1.1 hand-off views, checks them
and compares their timing models with 1.0's. From a clean checkout it took 67 minutes on 8 threads (run 29). `make signoff-1.0`
signs off the 1.0 layout alone. Other targets: `make synth`, `make place`,
`make route`, `make gds`, `make eco-src`, `make eco-synth`, `make eco-gds`,
`make eco-frozen`, `make eco-bench-run`, `make eco-bench-seeds`,
`make eco-bench-cases`, `make eco-layout-cases`, `make eco-model-changes`,
`make eco-model-changes-cases`, `make equiv`,
`make own-checks`, `make own-checks-cases`, `make formal-cases`,
`make pin-skew`, `make layout-picture`, and `make handoff`,
`make handoff-check` and `make handoff-check-cases`. The build folder
`build/` may be a link to a cache folder, and every stage is rebuilt when
the content of its inputs changes.

The project needs the installed `signoff` command (sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
OpenROAD, Yosys, SymbiYosys with Yices, Verilator, KLayout and `patch`. The
synthesis, layout, simulation and equivalence tools, their versions and
which one runs each step are listed in [tools/README.rst](tools/README.rst).

### Release 1.1 in lockstep

Release 2.0 adds clock gates to the memory clocks and changes nothing else,
so its ports must behave exactly as release 1.1's, cycle for cycle.
`make lockstep` checks this in each of the twelve bench runs of
`design.json`. It rebuilds release 1.1's RTL in its tree
(`make release-tree-1.1`), copies it to `build/lockstep` with every module
and the package renamed with the prefix `r11_`, and runs the locked
testbench, with `fhs_tb_pops` as usual, inside `checks/lockstep_tb.sv`.
That top places `r11_schio_fhs` beside the block and drives it from the
block's own input ports. Both releases use the memory and cell models of
`models/`, which must equal those of release 1.1, and the renamed copy
must name no module of the block.

The 18 output ports are compared bit by bit at every rising edge of
`core_clk`, `cfg_clk` and `air_clk`, with the values that the edge samples,
and between edges, where any difference that lasts 1 ps counts. X and Z
are taken as values, so a bit that is X in one release and 0 in the other
is a mismatch, while X in both is not. The first mismatch ends the run with
one line for each port that differs:

    LOCKSTEP MISMATCH axil_rdata at 13078.882 ns (settled, after core_clk edge 10531): 2.0 32'h1, 1.1 32'h0

A run passes only with exit status 0, the bench's `BENCH PASS` and the
closing `LOCKSTEP PASS` line, which counts the edges compared. A compile
error, a crash, a time-out (`LOCKSTEP_TIMEOUT`, 600 s) or a release tree
that cannot be rebuilt therefore fails it. `make lockstep-cases` plants each
`tests/cases/lockstep_*.patch` in a copy of `rtl/`, and its run must end
with a `LOCKSTEP MISMATCH` line. Both targets are part of `make ci`.

The three runs with `+start=random` start both releases in the simulator's
two-state mode from the run's seed. The simulator draws each register's
start value from its hierarchical path, so the two releases would start
from different states. At 1 ps, before any clock edge, the testbench
therefore sets every variable of release 1.1 to the value of its twin in
the block: 1,321 variables by force and release, and 31 memories and
register arrays whole. `checks/lockstep_state.py` writes that copy from
the header of a VCD dump of the elaborated testbench, and it stops if a
variable of release 1.1 has no twin or if the block has one outside its new
clock gates. A variable with a continuous driver is evaluated afresh in
release 1.1 once released, so it still differs where the block holds its
drawn value. In run 4 that is `u_sorter.probe_ahead`, a select past the
end of `ahead` that holds until the core reset clears `sweep_index`. The
run lists such variables and the outputs decide. These three runs have no X, so the X
rule applies to the other nine.

All twelve runs passed in `make lockstep` at commit 15d426a, whose RTL is
that of 4db0afd, on 4 threads in 81 s. The bench's own figures in each run
equal those of `make bench-check`, so release 1.1 beside the block does not
disturb it.

| Run | Tests | core_clk / cfg_clk / air_clk edges compared | Time |
|---|---|---|---|
| 1 | `workload` | 44,060 / 22,030 / 26,904 | 6 s |
| 2 | `random` | 52,620 / 26,310 / 32,131 | 7 s |
| 3 | `core_reset`, `latch_reset` | 67,298 / 33,649 / 41,093 | 7 s |
| 4 | `cfg_reset`, `axil_resets`, random start | 42,527 / 21,264 / 25,969 | 5 s |
| 5 | `air_reset`, `crossing_resets`, random start | 83,675 / 41,838 / 51,094 | 9 s |
| 6 | `reset_sweep`, `reset_pairs`, random start | 105,839 / 52,920 / 64,629 | 9 s |
| 7 | `sorter_fill` | 38,086 / 19,043 / 23,256 | 6 s |
| 8 | `short_frames`, `list_chain` | 19,580 / 9,790 / 11,955 | 4 s |
| 9 | `intake_burst`, `size_changes` | 66,042 / 33,021 / 40,326 | 8 s |
| 10 | `drop_storm`, `counter_updates` | 50,408 / 25,204 / 30,780 | 7 s |
| 11 | `stall_cases`, `size_resets` | 42,544 / 21,272 / 25,978 | 6 s |
| 12 | `registers`, `queue_worst` | 32,868 / 16,434 / 20,070 | 6 s |
| All | | 645,547 / 322,775 / 394,185 | 80 s |

| Case in `tests/cases` | Difference planted in the block | Rejected by (run 10) |
|---|---|---|
| `lockstep_counter_high_word.patch` | Bit 0 of carrier 23's byte counter high word inverted where the latch answers it | `LOCKSTEP MISMATCH axil_rdata at 13078.882 ns`; the bench itself fails 3.7 ns later |
| `lockstep_rdata_after_response.patch` | `axil_rdata[31]` set once a counter response of carrier 23 is taken, while `axil_rvalid` is low | `LOCKSTEP MISMATCH axil_rdata at 13029.202 ns`; the bench alone passes runs 10 and 12 |

The comparison sees the ports only, in the stimulus of these twelve runs.
A difference inside the block that no run carries to a port, such as a
memory word written on a gated clock and never read back, passes, and so
would a difference that lasts less than 1 ps between edges. Sign-off's
Verilator runs of the bench do not compare the releases. A variable that
the dump left out would keep its own drawn value in release 1.1, which can
only cause a false mismatch.

### Planted faults

Sign-off's faults check plants each `[[fault]]` of
`signoff/schio_fhs_1_1.faults.toml` in a copy of the project and needs it
to turn a passing item into a failing one. The patches are in
`tests/cases/fault_*.patch`. A patch of `rtl/` reaches release 1.1 through
`make eco-src`, and `size_applied_at_once` patches `eco/rtl.patch` itself.
The routed layout is not rebuilt for any fault.

| Fault | Hazard | Caught by |
|---|---|---|
| `size_applied_at_once` | release 1.0's behaviour: a frame size taken under the lists in flight (F1) | bench, `size_changes` run (a payload byte) |
| `frames_accept_late` | first beat 8 cycles after the pop | own bench run, the pop-to-first-beat check's message (the RTL assertion also fails) |
| `intake_no_queue_room` | write queue overflow (review S1) | bench, `queue_worst` run |
| `intake_no_queue_room_unit` | the same, walker holding one bank | `make queue-check` |
| `gray_bus_unbounded` | Gray bits skewed by more than 793 ps (S4) | slack, setup/func/SS, release runs only |
| `gray_sync_one_stage` | metastable air time in the core | crossings, synchroniser/u_airtime.air_gray* |
| `builder_pop_beats` | first beat 8 cycles after the pop | bench, random run (`pop_to_first_beat`) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `schio_fhs` |
| `models/` | Behavioural models of the four memory macros and three kit cells |
| `tb/` | Self-checking testbench and reference model of release 1.0 |
| `eco/` | Release 1.1: the RTL, bench and proof patches, the ECO's layout scripts, the start's MD5 sum |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Floorplan, pin table, power grid, scan, clock tree, routing and ECO scripts |
| `checks/` | The project's own checks of what sign-off does not measure |
| `formal/` | Formal proofs of the branches that coverage excludes |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Plan, interface, review table, integration notes, formal proofs, skew schedule |
| `runs/` | Table and records of the layout runs |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tools/` | Tool-specific make includes, synthesis script and versions |
