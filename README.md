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

**Status: release 1.0, signed off.** `make release`, run from a clean
checkout of commit bc67f58, rebuilt the design from the RTL to GDS,
gave SIGNOFF PASS from the installed sign-off command with the release bars
(`signoff run signoff/schio_fhs.toml --release`, 30 checks passed, frozen,
antenna, rebuilt and levels not applicable), passed every one of the
project's own checks and formal proofs, and wrote the hand-off views, which
passed their check. The list of pending items (`signoff/pending`) is empty.
The RTL is frozen at commit eedf347 (Schio-FHS plan, RTL freeze). An excerpt
of the run is in `runs/signoff_excerpt.txt`.

## Targets and results

Figures are from layout run 24 (`runs/README.rst`), as the release run of
commit bc67f58 rebuilt and judged it (`runs/signoff.csv`). The memories
have typical-only timing and power views, so every timing, power and IR
figure is an estimate.

| Target (specification) | Limit | Result | Judged by |
|---|---|---|---|
| Clock, core_clk | 805.664 MHz | met | sign-off slack |
| Setup slack, func, SS / TT / FF | >= 0 | +229.0 / +389.5 / +445.5 ps, TNS 0 | sign-off slack |
| Hold slack, func, SS / TT / FF | >= 0 | +30.5 / +20.0 / +11.8 ps, TNS 0 | sign-off slack |
| Setup slack, shift, SS / TT / FF | >= 0 | +976 / +1063 / +1112 ps, TNS 0 (reset ports, 1.24 ns bound) | sign-off slack |
| Hold slack, shift, SS / TT / FF | >= 0 | +30.5 / +20.0 / +11.8 ps, TNS 0 | sign-off slack |
| Port budgets from the mean clock arrival | as specified | met | sign-off slack and sdc |
| Port register skew, core_clk, SS | <= 62 ps | 17.1 ps | sign-off clocks |
| Clock-pin slew at TT | <= 60 ps | 32.8 ps | sign-off clocks |
| core_clk insertion delay, offsets aside, SS / FF | <= 350 ps | 311.8 / 179.4 ps | own clock check |
| Spread at flops, offsets aside, SS / FF | <= 80 ps | core_clk 31.6 / 19.1, cfg_clk 9.2 / 9.9, air_clk 0.5 / 1.6 ps | own clock check |
| Memory clock offsets, SS / FF | plan 100 / 53 ps, within 15, at most 150 | 95.3 to 101.3 / 47.9 to 53.8 ps | own clock check |
| Insert-key offset, SS / FF | plan 50 / 27 ps, within 15, at most 150 | 45.5 to 48.2 / 25.2 to 27.8 ps | own clock check |
| Hold buffers | < 8% of cell area | 3.31% (3,819 cells, 266.7 um2) | own cell check |
| SLVT cells | <= 32% | 1.74% (995 of 57,267) | own cell check |
| Outline | 2:1, die at most 26,500 um2 | 228.96 x 114.48 um die (26,211 um2), 220.32 x 110.16 um core | sign-off goals, own layout check |
| Utilization at the floorplan | 53% | 52.8% | own layout check |
| Pin sides and order | south streams, west control | met | own layout check |
| Signal layers | M1 to M7 | met | sign-off routing, own layout check |
| Global routing | no overflow | 0 gcell edges over | flow |
| Static IR drop at SS | <= 3% per rail | 2.46% VDD, 2.50% VSS | sign-off ir |
| DRC, LVS, routing | clean | 0 router violations, 0 sign-off DRC markers judged, LVS and routing clean | sign-off |
| Paced MAC rate, workload run | 99.0 to 100.5 Gb/s | 100.21 Gb/s | sign-off bench |
| Pop to first MAC beat | <= 7 cycles | no assertion failure in any run (the assertion checks part of the lists, see below) | RTL assertion |
| Cells | about 50,000 (limit 100,000) | 47,829 synthesized (sign-off's count), 57,267 placed | sign-off size |
| Power, workload at SS | none | 51.5 mW (44.2 mW memories) | sign-off power |
| Coverage, lines / branches | >= 90% | 100.0% / 99.8% (4 walker branches excluded by proof, 1 builder branch uncovered) | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 19 | sign-off mutants |
| Block faults | each caught | 6 of 6 caught (the timing fault in release runs only) | sign-off faults |
| Equivalence, netlist to RTL | equal | equal | sign-off equiv and rtl, equivalence in CI |
| Scan shift through 8 chains | intact | passes, also with the 51 hold-cut capture points held unknown | own scan check |
| No control output unknown after reset | none | passes on the RTL and the layout's netlist | own reset check |
| core_clk / cfg_clk pin skew the top may allow | none | cfg_clk at most 19.3 ps later or 37.4 ps earlier | own pin skew check |
| Hand-off views | stand alone, consistent | passes: 4 constraint files read without the helper, every endpoint within 0.002 ps of sign-off, 540 pins reachable, 4 models | own hand-off check |

The skew schedule, with the paths each offset serves and the hold-buffer
area, is in `doc/skew_schedule.rst`. The formal proofs behind the coverage
exclusions are described in `doc/formal.rst`. What the top level needs,
with the hand-off views and the pin skew limits, is in
`doc/integration.rst`.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.0 | bc67f58 | Layout run 24 from the RTL frozen at eedf347. GDS, DEF, LEF abstract, Liberty models and stand-alone SDC of the `func` and `shift` modes at SS and FF, netlist, SPEF and pin table, written by `make handoff` into `build/handoff`. Signed off by `make release` (record in `runs/r25_release_1_0.rst`). |

## Open items and known gaps

Nothing is pending. These gaps remain and are written down where they apply:

- **Write queue room term.** Without `queue_room` in `desc_tready` (fault
  `intake_no_queue_room`) no write is lost at the ports: in the worst case
  that the ports allow (44 lists with their tails in one bank, appended at
  full rate while a long list is walked) the queue peaks at 12 of its 16
  entries either way. `+test=queue_worst` catches the fault only because
  intake must then be held back for queue room at least once (2 cycles of
  179 on the RTL, none without the term). The store queue check
  (`make queue-check`) drives the store's walker port directly and sees
  the overflow itself.
- **Pop-to-first-beat assertion checks only part of the lists.** It clears
  its flag at the first `decide` of a list's first frame, so a frame that
  then waits for its payload starts unchecked. With the payload accept
  seen a cycle late (fault `frames_accept_late`) the first beat comes 8
  cycles after the pop and the assertion stays silent in every run. The
  bench catches that fault only through the idle cycle it leaves between
  lists in `short_frames`. In a copy of the builder with counters added
  (not kept), the assertion checked 464 of 2,341 first frames over the
  twelve runs, and the unchecked ones also reached their first push within
  6 cycles. The RTL is frozen, so the assertion is as it was.
- **One uncovered branch.** `rtl/fhs_builder.sv:482` (the counter
  accounting holding while a second list ends and the previous update
  waits) is not covered and not excluded. Reading the RTL, it needs a full
  counter update queue, and the queue appears to drain faster than pops
  can fill it. A proof needs that rate argument as an invariant over the
  window, walker, builder and counters, a proven rule on the host's counter
  requests and exact models of the builder's clock-gated registers. None of
  these exists yet (Schio-FHS formal proofs, Open branch in the builder).
  The release proof cuts the builder's clock-gated registers free, which
  keeps its proofs sound but lets its covers reach states that the design
  cannot.
- **Sampled DRC.** Sign-off's DRC deck ran its 258 rules on 56 of the die's
  276 windows, as it does by default. It also counts 40,111 markers in 14
  rules that stock blocks break too and that it does not judge.
- **Surviving mutants.** Three mutants survive: the Gray synchronizer's
  reset term (it differs only during a core reset after 2^20 air ticks),
  the sorter's sweep (a list must age past 2^23 ticks) and the list
  table's `read_upper` on idle cycles (no observable effect was found). No
  short run reaches the first two. Mutant 106 (the latched high word) is
  now caught, but only because it moves the stimulus of
  `+test=crossing_resets` so that the test's own check fails, not by a
  functional check.
- **Reset tests.** `+test=reset_pairs` reaches all three relations of each
  pair of resets at its seed (17), but not at seeds 18, 20, 24 and 25. The
  bench cannot see the cycle in which a list is dropped, so around a
  `PRB_PER_FRAME` recompute a drop may count either 1 or its frames, and
  reading the RTL a cfg reset in the middle of counting a multi-frame
  dropped descriptor could count a value between the two (no run hit it).
  The table of reset tests is in Schio-FHS plan, Verification.
- **Pin skew between core_clk and cfg_clk.** The top level must keep
  `cfg_clk` within 19.3 ps late and 37.4 ps early of `core_clk` at the pins
  (FF), which is the block's tightest interface figure.
- The list tag is `deadline[11:0]`, the R8 byte-counter wrap is not reached
  in a run, the bank-sharing tests rely on the design's bank rotation, and
  the builder leaves idle beats between lists of frames under 6 beats.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the
formal proofs behind the coverage exclusions with their bad inputs, the flow
through placement (which stops on an illegal cell or macro and on an
unconnected supply pin), equivalence of the placed netlist with the RTL,
sign-off's early check of the placed layout (constraints that match
nothing, unconstrained endpoints, taps) and the floorplan and scan check
with its bad inputs. It passed in a clean clone of commit 9e81829, the
release with its records, in 14 minutes with an empty HOME.

`make signoff` rebuilds the design from the RTL to GDS, then runs the full
sign-off (`signoff run signoff/schio_fhs.toml`, both modes at SS, TT and
FF, with the block's own faults planted in copies), the project's own
checks (`make own-checks`, the pin skew check with sign-off's extraction)
and the formal proofs (`make formal`). All three run even when one fails,
and the target fails if any does. `make release` runs the same with the
release bars (`--release`, under which nothing may be open), then writes
the hand-off views and checks them, and fails if any step does. From a
clean checkout it took 58 minutes on 8 threads. Other targets: `make synth`, `make place`, `make route`,
`make gds`, `make equiv`, `make own-checks`, `make own-checks-cases`,
`make formal-cases`, `make pin-skew`, `make layout-picture`, and `make handoff`,
`make handoff-check` and `make handoff-check-cases` for the hand-off views
(GDS, DEF, LEF, Liberty and stand-alone SDC for both modes at SS and FF,
netlist, SPEF and pin table in `build/handoff`, described in
`doc/integration.rst`, written after `make signoff`). The build folder `build/` may
be a link to a cache folder, and every stage is rebuilt when the content of
its inputs changes.

The project needs the installed `signoff` command (sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
OpenROAD, Yosys, SymbiYosys with Yices, Verilator and KLayout. The synthesis, layout, simulation
and equivalence tools, their versions and which one runs each step are
listed in [tools/README.rst](tools/README.rst).

### Planted faults

Sign-off's faults check plants each `[[fault]]` of `signoff/schio_fhs.toml`
in a copy of the project and needs it to turn a passing item into a failing
one. The patches are in `tests/cases/fault_*.patch`. The one-stage
synchronizer needs a netlist of the faulty RTL, so its build synthesizes it
and writes it as a DEF without floorplan (`make netlist-def`), and its patch
names that DEF in place of the routed one. The routed layout is not rebuilt
for any fault.

| Fault | Hazard | Caught by | Time |
|---|---|---|---|
| `intake_no_queue_room` | write queue overflow (review S1) | bench, registers run (`queue_worst` sees intake never held back) | 6.2 min |
| `intake_no_queue_room_unit` | the same, walker holding one bank | `make queue-check` | 1 s |
| `gray_bus_unbounded` | Gray bits skewed by more than 793 ps (S4) | slack, setup/func/SS (-135.6 ps) | 24 min, release only |
| `gray_sync_one_stage` | metastable air time in the core | crossings, synchroniser/u_airtime.air_gray* | 2.7 min |
| `builder_pop_beats` | first beat 8 cycles after the pop | bench, random run (pop-to-first-beat assertion) | 6.1 min |
| `frames_accept_late` | first beat 8 cycles after the pop | bench, short_frames run (idle cycle between lists) | 6.1 min |

Times are those of the faulty run on one thread, from
`signoff run signoff/schio_fhs.toml -j 4 --only faults` on the saved layout
of the main build. The clean runs that the faulty ones are compared with
took 6.0 min (bench), 2.7 min (crossings) and 20 min (slack). The timing
fault runs only with `--release`, because its two slack runs would more
than double a sign-off. In the release run of commit bc67f58 the faults
check caught all six in 17 minutes on 8 threads (`runs/r25_release_1_0.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `schio_fhs` |
| `models/` | Behavioural models of the four memory macros and three kit cells |
| `tb/` | Self-checking testbench and reference model |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Floorplan, pin table, power grid, scan, clock tree, routing and ECO scripts |
| `checks/` | The project's own checks of what sign-off does not measure |
| `formal/` | Formal proofs of the branches that coverage excludes |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Plan, interface, review table, integration notes, formal proofs, skew schedule |
| `runs/` | Table and records of the layout runs |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tools/` | Tool-specific make includes, synthesis script and versions |
