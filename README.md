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

**Status: signed off at commit 428a43a, one item open since.** `make signoff`, run from a clean checkout of
commit 428a43a, rebuilt the design from the RTL to GDS and gave SIGNOFF
PASS from the installed sign-off command, with every check passed or not
applicable, and every one of the project's own checks and formal proofs
passed. The list of pending items (`signoff/pending`) was empty then. It now
holds one planted fault that the bench does not catch (see the open items). The RTL is
frozen at commit eedf347 (Schio-FHS plan, RTL freeze). The same checkout,
brought to commit 7ee1ab7, then wrote the hand-off views (`make handoff`),
which passed their check (`make handoff-check`). An excerpt of the run is in
`runs/signoff_excerpt.txt`.

## Targets and results

Figures are from layout run 23 (`runs/README.rst`). The clean checkout of
commit 428a43a rebuilt that layout exactly (the same netlist and final DEF)
and its `make signoff` made the figures below (`runs/signoff.csv`). The
memories have typical-only timing and power views, so every timing, power
and IR figure is an estimate.

| Target (specification) | Limit | Result | Judged by |
|---|---|---|---|
| Clock, core_clk | 805.664 MHz | met | sign-off slack |
| Setup slack, func, SS / TT / FF | >= 0 | +132.6 / +359.7 / +427.5 ps, TNS 0 | sign-off slack |
| Hold slack, func, SS / TT / FF | >= 0 | +30.6 / +17.0 / +8.0 ps, TNS 0 | sign-off slack |
| Setup slack, shift, SS / TT / FF | >= 0 | +975 / +1059 / +1108 ps, TNS 0 (reset ports, 1.24 ns bound) | sign-off slack |
| Hold slack, shift, SS / TT / FF | >= 0 | +29.2 / +16.2 / +7.8 ps, TNS 0 | sign-off slack |
| Port budgets from the mean clock arrival | as specified | met | sign-off slack and sdc |
| Port register skew, core_clk, SS | <= 62 ps | 10.0 ps | sign-off clocks |
| Clock-pin slew at TT | <= 60 ps | 29.8 ps | sign-off clocks |
| core_clk insertion delay, offsets aside, SS / FF | <= 350 ps | 313.0 / 179.5 ps | own clock check |
| Spread at flops, offsets aside, SS / FF | <= 80 ps | 23.3 / 20.7 ps | own clock check |
| Memory clock offsets, SS / FF | plan 100 / 53 ps, within 15, at most 150 | 96.5 to 101.4 / 48.7 to 57.6 ps | own clock check |
| Insert-key offset, SS / FF | plan 50 / 27 ps, within 15, at most 150 | 46.6 to 47.9 / 14.6 to 15.9 ps | own clock check |
| Hold buffers | < 8% of cell area | 2.40% (2,403 cells, 190.2 um2) | own cell check |
| SLVT cells | <= 32% | 0.76% (425 of 55,705) | own cell check |
| Outline | 2:1 | 228.96 x 114.48 um die, 220.32 x 110.16 um core | own layout check |
| Utilization at the floorplan | 53% | 52.8% | own layout check |
| Pin sides and order | south streams, west control | met | own layout check |
| Signal layers | M1 to M7 | met | sign-off routing, own layout check |
| Static IR drop at SS | <= 3% per rail | 2.45% VDD, 2.50% VSS | sign-off ir |
| DRC, LVS, routing | clean | 0 router violations, 0 sign-off DRC markers judged, LVS and routing clean | sign-off |
| Paced MAC rate, workload run | 99.0 to 100.5 Gb/s | 100.21 Gb/s | sign-off bench |
| Pop to first MAC beat | <= 7 cycles | no assertion failure in any run (the assertion checks part of the lists, see below) | RTL assertion |
| Cells | about 50,000 (limit 100,000) | 47,829 synthesized (sign-off's count) | sign-off size |
| Power, workload at SS | none | 51.5 mW (44.2 mW memories) | sign-off power |
| Coverage, lines / branches | >= 90% | 100.0% / 99.8% (4 walker branches excluded by proof, 1 builder branch uncovered) | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 18 | sign-off mutants |
| Equivalence, netlist to RTL | equal | equal | sign-off equiv and rtl, equivalence in CI |
| Scan shift through 8 chains | intact | passes, also with the 51 hold-cut capture points held unknown | own scan check |
| No control output unknown after reset | none | passes on the RTL and the layout's netlist | own reset check |
| Hand-off views, ports and corners | consistent | passes (542 ports, FF below SS on 228 outputs in both modes, 540 signal pins clear on their layer) | own hand-off check |
| Stand-alone hand-off constraints | sign-off's slacks within 1 ps | within 0.0016 ps at every endpoint, both modes at SS and FF | own hand-off check |

The skew schedule, with the paths each offset serves and the hold-buffer
area, is in `doc/skew_schedule.rst`. The formal proofs behind the coverage
exclusions are described in `doc/formal.rst`.

## Open items and known gaps

One row is pending, a planted fault that the bench does not catch. These
gaps remain and are written down where they apply:

- **Write queue room term not seen by the bench.** With `queue_room`
  removed from `desc_tready` (fault `intake_no_queue_room`) every bench run
  still passes. No run queues more than 3 of the 16 writes (counted in a
copy of the store with a counter added), and by the
  plan's rate argument traffic at the ports stays under 14, so the term
  only matters for walker patterns that the block does not make. The store
  queue check (`make queue-check`) drives the store's walker port directly
  and catches it. The row stays in `signoff/pending`.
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
  can fill it.
  A proof needs that rate argument as an invariant over the window, walker,
  builder and counters, a proven rule on the host's counter requests and
  exact models of the builder's clock-gated registers. None of these exists
  yet (Schio-FHS formal proofs, Open branch in the builder).
- **Sampled DRC.** Sign-off's DRC deck ran its 258 rules on 56 of the die's
  276 windows, as it does by default. It also counts 40,174 markers in 15
  rules that stock blocks break too and that it does not judge.
- **Surviving mutants.** Four mutants survive: the Gray synchronizer's reset
  term (it differs only during a core reset after 2^20 air ticks), the
  sorter's sweep (a list must age past 2^23 ticks), the latched high word
  (the byte count must carry past 2^32 between two reads) and the list
  table's `read_upper` on idle cycles (no observable effect was found). No
  short run reaches the first three.
- **Insert-key offset at FF** came out 12.4 ps under its plan, inside the
  15 ps allowed.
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
with its bad inputs. It passed in clean clones of commits 428a43a and
689ccd4, in about 15 minutes, with an empty HOME.

`make signoff` rebuilds the design from the RTL to GDS, then runs the full
sign-off (`signoff run signoff/schio_fhs.toml`, both modes at SS, TT and
FF), the project's own checks (`make own-checks`) and the formal proofs
(`make formal`). All three run even when one fails, and the target fails if
any does. From a clean checkout it took about 34 minutes on 8
threads. Other targets: `make synth`, `make place`, `make route`,
`make gds`, `make equiv`, `make own-checks`, `make own-checks-cases`,
`make formal-cases`, `make layout-picture`, and `make handoff`,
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
| `intake_no_queue_room` | write queue overflow (review S1) | not caught (pending) | 6.2 min |
| `intake_no_queue_room_unit` | the same, walker holding one bank | `make queue-check` | 1 s |
| `gray_bus_unbounded` | Gray bits skewed by more than 793 ps (S4) | slack, setup/func/SS (-135.6 ps) | 24 min, release only |
| `gray_sync_one_stage` | metastable air time in the core | crossings, synchroniser/u_airtime.air_gray* | 2.7 min |
| `builder_pop_beats` | first beat 8 cycles after the pop | bench, random run (pop-to-first-beat assertion) | 6.1 min |
| `frames_accept_late` | first beat 8 cycles after the pop | bench, short_frames run (idle cycle between lists) | 6.1 min |

Times are those of the faulty run on one thread, from
`signoff run signoff/schio_fhs.toml -j 4 --only faults` on the saved layout
of the main build. The clean runs that the faulty ones are compared with
took 6.0 min (bench), 2.7 min (crossings) and 20 min (slack). The check
took 12.3 min with `-D layout=... -D synth=...` pointing at that build and
8.3 min on a build folder that holds only the final DEF, GDS and netlist.
The timing fault runs only with `--release`, because its two slack runs
would more than double a sign-off. Its row is from the first run, made
before it was marked so. A release run, which is a whole sign-off, was not
made.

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
| `tests/cases/` | Bad inputs that each own check must reject, and the faults that sign-off plants |
| `tools/` | Tool-specific make includes, synthesis script and versions |
