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

**Status: not signed off.** The installed sign-off command gives SIGNOFF
PASS on the routed layout of run 21 (timing in both modes at every corner,
IR drop, DRC, LVS, routing, equivalence, crossings, the testbench,
gate-level simulation, coverage and mutants), but two of the project's own
items are still open (see [Open items](#open-items)).

## Targets and results

Figures are from layout run 21 (`runs/README.rst`), built from commit
336b109, from the full sign-off of that layout (`runs/signoff.csv`,
verdict SIGNOFF PASS, 28 checks passed, none failed) and from the
project's own checks on it. The memories have typical-only timing and
power views, so every timing, power and IR figure is an estimate.

| Target (specification) | Limit | Result | Judged by |
|---|---|---|---|
| Clock, core_clk | 805.664 MHz | met | sign-off slack |
| Setup slack, func, SS / TT / FF | >= 0 | +125.3 / +356.4 / +426.6 ps | sign-off slack |
| Hold slack, func, SS / TT / FF | >= 0 | +24.4 / +15.4 / +8.0 ps | sign-off slack |
| Hold slack, shift, FF | >= 0 | +7.8 ps | sign-off slack |
| Port budgets from the mean clock arrival | as specified | met | sign-off slack and sdc |
| Port register skew, core_clk | <= 62 ps | 11.1 ps | sign-off clocks |
| Clock-pin slew at TT | <= 60 ps | 28.3 ps | sign-off clocks |
| core_clk insertion delay, offsets aside, SS / FF | <= 350 ps | 318.3 / 184.7 ps | own clock check |
| Spread at flops, offsets aside, SS / FF | <= 80 ps | 30.9 / 24.7 ps | own clock check |
| Memory clock offsets, SS / FF | plan 100 / 53 ps, within 15 | 94.1 to 99.8 / 47.0 to 51.9 ps | own clock check |
| Insert-key offset, SS / FF | plan 50 / 27 ps, within 15 | 50.4 to 53.2 / 22.0 to 24.7 ps | own clock check |
| Hold buffers | < 8% of cell area | 2.94% | own cell check |
| SLVT cells | <= 32% | 1.11% | own cell check |
| Outline | 2:1 | 228.96 x 114.48 um die, 220.32 x 110.16 um core | own layout check |
| Utilization at the floorplan | 53% | 52.8% | own layout check |
| Pin sides and order | south streams, west control | met | own layout check |
| Signal layers | M1 to M7 | met | sign-off routing, own layout check |
| Static IR drop at SS | <= 3% per rail | 2.45% VDD, 2.50% VSS | sign-off ir |
| DRC, LVS, routing, antennas | clean | clean (no antenna rules in the kit) | sign-off |
| Paced MAC rate, workload run | 99.0 to 100.5 Gb/s | 100.21 Gb/s | sign-off bench |
| Pop to first MAC beat | <= 7 cycles | met in every run | RTL assertion |
| Cells | about 50,000 (limit 100,000) | 47,755 synthesized | sign-off size |
| Power, workload at SS | none | 51.6 mW (44.2 mW memories) | sign-off power |
| Coverage, lines / branches | >= 90% | 99.4% / 98.8% | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 27 / 18 | sign-off mutants |
| Equivalence, netlist to RTL | equal | equal | sign-off equiv and rtl, equivalence in CI |
| Scan shift through 8 chains | intact | passes | own scan check |
| No control output unknown after reset | none | RTL passes, netlist **fails** (scan_out) | own reset check (open) |

The skew schedule, with the paths each offset serves and the hold-buffer
area, is in `doc/skew_schedule.rst`.

## Open items

The sign-off command gives SIGNOFF PASS on run 21, but the design is not
signed off: the run was not made by `make signoff` from a clean checkout,
and two of the project's own items are open. They stand in
`signoff/pending`:

- **Netlist reset check** (own check): `scan_out[0]`, `[1]` and `[4]` are
  unknown after reset in the four-state netlist simulation, because those
  chains end on data flops that no reset clears. The RTL check passes. The
  chain stitch must end each chain on a flop with a reset.
- **Shift-mode hold cut** (own item): the shift constraints cut hold from
  the air-domain launch registers to the synchronizer first stages and
  `frame_time`, which are timed by one scan clock there. The reason is
  written beside the constraint, but no proof or testbench assertion backs
  it yet.

Sign-off also notes three mutants that no short run can reach (an air
count above 2^20, a list ageing past 2^23 ticks, and a change of no
specified behaviour) and uncovered branches that look reachable only with
two lists ending within a cycle in the builder. RTL freeze is not
declared.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench and mutant checks, the flow through
placement (which stops on an illegal cell or macro and on an unconnected
supply pin), equivalence of the placed netlist with the RTL, sign-off's
early check of the placed layout (constraints that match nothing,
unconstrained endpoints, taps) and the floorplan and scan check with its
bad inputs.

`make signoff` rebuilds the design from the RTL to GDS and runs the full
sign-off and the project's own checks. Other targets: `make synth`,
`make place`, `make route`, `make gds`, `make equiv`, `make own-checks`.
The build folder `build/` may be a link to a cache folder; every stage is
rebuilt when the content of its inputs changes.

The project needs the installed `signoff` command (sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
OpenROAD, Yosys, Verilator and KLayout. The synthesis, layout, simulation
and equivalence tools, their versions and which one runs each step are
listed in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `schio_fhs` |
| `models/` | Behavioural models of the four memory macros and three kit cells |
| `tb/` | Self-checking testbench and reference model |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Floorplan, pin table, power grid, scan, clock tree, routing and ECO scripts |
| `checks/` | The project's own checks of what sign-off does not measure |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Plan, interface, review table, integration notes, skew schedule |
| `runs/` | Table and records of the layout runs |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tools/` | Tool-specific make includes, synthesis script and versions |
