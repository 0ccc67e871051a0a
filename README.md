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
seven memory macros and about 49,000 cells.

![Routed layout](doc/layout.png)

**Status: release 3.1 signed off.** Release 3.1 walks a dropped list one
descriptor a cycle, where release 3.0 walked it one frame a cycle, so a long
dropped list no longer holds the lists behind it until they are dropped as
late. Each dropped descriptor's frame count comes from a three-stage divider
behind the bank read, and the drop report follows the pop by n + 5 cycles
for n descriptors (Schio-FHS interface, Release). The layout is new, on
release 3.0's floorplan: sign-off's frozen check keeps the ports, pin
shapes, pin order and outline against 3.0's final DEF, which the run
rebuilds (`make gds-3.0`, MD5 5e3edde0), and the LEF abstract and pin table
are byte for byte 3.0's. `make release` of commit b7c272a from a clean
clone (run 49, `runs/r48_release_3_1.rst`) gave `SIGNOFF PASS schio_fhs-3.1:
31 passed; not applicable: antenna, rebuilt, levels`. Every own check,
proof, own bench run, the final netlist's equivalence and the hand-off
check passed. The first release run of 3.1 (run 48, commit 48488ab) signed
off the same layout but failed in the hand-off views, whose scripts could
not tell the layout's DEF from the frozen check's start in sign-off's
report, and in the model comparison, since the skew schedule that the run
writes was still 3.0's and release 3.0's copy no longer matched its file
list. The layout and sign-off's record run 47
are in `runs/r46_release_3_1_layout.rst`, and the change in Schio-FHS plan,
Release 3.1: walk of dropped lists. The list of pending items
(`signoff/pending`) is empty. The layout picture above and the congestion
map below are drawn from layout run 46, whose DEF the release run rebuilt
(`make layout-picture congestion-picture`).

Which release a top level takes: 3.1 for the NIC's floorplan with two
instances, in place of 3.0 (same outline, LEF and pin table; new timing
models); 2.1 for a top already built around the 228.96 x 114.48 um die
(rebuilt by `make gds-2.1`; it walks a dropped list one frame a cycle).
Releases 1.0, 1.1, 2.0 and 3.0 remain buildable for reference only: 1.0
takes a frame size change at once, 1.1 and 2.0 restart it under a list
popped at a cfg reset, and every release before 3.1 walks a dropped list
one frame a cycle (see Releases).

![Global-routing congestion map of the 3.1 layout](doc/congestion.png)

## Targets and results

Figures are from release run 49 and the project's own checks in it, which
rebuilt the DEF of layout run 46 (MD5 488e8909), and from sign-off's record
run 47 of that layout, whose figures the release run's record check
compared. The memories have typical-only timing and power views, so every
timing, power and IR figure is an estimate. The figures of earlier releases
are in their records (`runs/r25_release_1_0.rst`, `runs/r29_release_1_1.rst`,
`runs/r34_release_2_0.rst`, `runs/r36_release_2_1.rst`,
`runs/r44_release_3_0.rst`).

| Target (specification) | Limit | Result | Judged by |
|---|---|---|---|
| Clock, core_clk | 805.664 MHz | met | sign-off slack |
| Setup slack, func, SS / TT / FF | >= 0 | +196.0 / +333.9 / +387.1 ps, TNS 0 (3.0: +191.9 at SS) | sign-off slack |
| Hold slack, func, SS / TT / FF | >= 0 | +32.1 / +21.4 / +12.5 ps, TNS 0 | sign-off slack |
| Setup slack, shift, SS / TT / FF | >= 0 | +983.3 / +1067.8 / +1116.1 ps, TNS 0 (reset ports, 1.24 ns bound) | sign-off slack |
| Hold slack, shift, SS / TT / FF | >= 0 | +32.1 / +21.4 / +11.9 ps, TNS 0 | sign-off slack |
| A section list walked one descriptor per cycle | one a cycle | every dropped list of the twelve own bench runs reported n + 5 cycles after its pop (bench bound n + 8, least margin 3 cycles); the list behind an 8 x 511-PRB dropped list at `PRB_PER_FRAME` 1 sent 5 cycles after its window opened (3.0: dropped as late) | own bench runs, sign-off bench (`drop_walk`) |
| Release 2.1's thinnest path (pop decision to the frame-size registers), SS | reported | +270.9 ps on 2.1's path to `u_regs.cfg_prb_per_frame[3]` (2.1: +38.7, 3.0: +445.4); worst into the frame-size registers +216.6 ps (`make thin-path`) | own report |
| Port budgets from the mean clock arrival | as specified | met | sign-off slack and sdc |
| Port register skew, core_clk, SS | <= 62 ps | 7.3 ps | sign-off clocks |
| Clock-pin slew at TT | <= 60 ps | 36.9 ps | sign-off clocks |
| core_clk insertion delay, offsets aside, SS / FF | <= 350 ps | 285.2 / 160.9 ps | own clock check |
| Spread at flops, offsets aside, SS / FF | <= 80 ps | core_clk 27.7 / 15.0, cfg_clk 9.8 / 6.3, air_clk 5.4 / 4.0 ps | own clock check |
| Memory clock offsets, west (banks 0 and 1, list memory), SS / FF | plan 100 / 53 ps, within 15, at most 150 | 94.6 to 101.7 / 48.4 to 51.1 ps | own clock check |
| Memory clock offsets, east (banks 2 and 3, counter and header memories), SS / FF | plan 75 / 32 ps, within 15, at most 150 | 62.1 to 77.6 / 21.3 to 34.6 ps | own clock check |
| Insert-key offset, SS / FF | plan 50 / 27 ps, within 15, at most 150 | 47.3 to 49.6 / 28.9 to 31.1 ps | own clock check |
| Hold buffers | < 8% of cell area | 3.75% (4,451 cells, 311.4 um2) | own cell check |
| SLVT cells | <= 32% | 2.41% (1,438 of 59,755) | own cell check |
| Die (release 3.0 goal) | 2:1, at most 22,279 um2 | 210.6 x 105.3 um (22,176 um2), core 201.96 x 100.98 um (20,394 um2); 72.3% used at the end | sign-off goals |
| Ports, pin shapes, pin order and outline of 3.0 | unchanged | 0 changes of each against 3.0's rebuilt final DEF | sign-off frozen |
| Signal layers | M1 to M7 | met | sign-off routing |
| Routing | clean | 0 router violations | sign-off routing |
| Static IR drop at SS | <= 3% per rail | 1.31% on VDD (8.25 mV), 1.27% on VSS, at the header memory, fed along every M9 strap; 1.76% / 1.79% (VDD / VSS) with bumps 50 um apart on each rail and 16 um pads, 2.47% / 2.54% with one point feed a bump, 5.57% on VDD (fails 3%) and 3.18% on VSS at a 100 um pitch (run 50, `make ir-feed`) | sign-off ir |
| DRC, LVS, routing | clean | 0 sign-off DRC markers judged in the release draw and in nine further draws, which together check 183 of the 242 windows (DRC coverage below); LVS, routing and electrical clean (worst slew 0.214 ns against 0.32 ns at SS) | sign-off |
| Paced MAC rate, workload run | 99.0 to 100.5 Gb/s | 100.23 Gb/s | sign-off bench |
| Pop to first MAC beat | <= 7 cycles | every list in the twelve own bench runs, worst 7 over 3,001 lists; the RTL assertion `pop_to_first_beat` in every sign-off run | RTL assertion, own bench runs |
| Same function as release 3.0 but the walk of dropped lists | cycle for cycle | release 2.0 with the 3.1 walker equal to the block at every edge in the twelve runs of 2.0, and with its own walker in the four that drop no list (`make lockstep lockstep-walker`); sign-off's equivalence proves the final netlist equal to the RTL | own lockstep, sign-off equiv and rtl |
| Cells | about 50,000 (limit 100,000) | 49,012 synthesized, 59,755 placed, 552 of them spare | sign-off size |
| Power, workload at SS | at most 41.2 mW (release 2.0 goal) | 34.4 mW (27.2 mW memories; 3.0: 34.5) | sign-off power and goals |
| Memory clocks gated | each pin only in cycles of its enable | every pin's edges equal its enable's duty | own power check |
| Coverage, lines / branches | >= 90% | 100.0% / 99.8% (4 walker branches excluded by proof, `fhs_builder.sv:484` uncovered) | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 19 | sign-off mutants |
| Block faults | each caught | 12 of 12 caught (the timing fault in release runs only) | sign-off faults |
| Scan shift through 8 chains | intact | passes (six chains of 1,821 flops, 535 and 78), also with the hold-cut capture points held unknown | own scan check |
| No control output unknown after reset | none | passes on the RTL and the final netlist | own reset check |
| core_clk / cfg_clk pin skew the top may allow | none | cfg_clk at most 57.5 ps later or 58.6 ps earlier (FF; 3.0: 55.1 and 58.3), at SS 164.2 and 125.5 ps | own pin skew check |
| Hand-off views | stand alone, consistent | pass (run 49): the `func` and `shift` constraints and models at SS, TT and FF, every endpoint within 0.0016 ps of sign-off, clock-to-output falling from SS to TT to FF on all 228 clocked outputs; LEF abstract and pin table byte for byte 3.0's; the models hold 3.0's 3,047 tables, 2,806 (SS), 2,781 (TT) and 2,761 (FF) of them moved by 1 ps or more, so a top must time with the 3.1 models (`make model-changes`) | own hand-off check |

The skew schedule, with the paths each offset serves and the hold-buffer
area, is in `doc/skew_schedule.rst`, generated by the own checks of the
release run from the 3.1 layout (`make skew-schedule`). What the top level
needs, with the hand-off views, the pin skew limits, the strap pattern and
the bump-feed conditions and what changed in 3.1, 3.0, 2.1 and 2.0, is in
`doc/integration.rst`. The floorplan of 3.0, which 3.1 keeps, and its
budget are in the plan (Schio-FHS plan, Release 3.0: area), and its review
in the review table (rows A1 to A5). The formal proofs behind the coverage
exclusions, and the proof that 2.1's fix acts only in a cfg reset, are
described in `doc/formal.rst`.

### Area

The 3.0 die is set by the NIC's floorplan, 15% below 2.1's, and release 3.1
keeps it. Its core is filled to 63% at the floorplan and 72% at the end,
against 53% and 61% in 2.1 (Schio-FHS plan, Release 3.0: area). The
walker's divider adds 72 flops and about 430 logic cells to 3.0's, and
the new tree and repair took 194 fewer hold buffers (`make area-report`,
on the layouts of release run 49 and of release 3.0 rebuilt in it; 2.1's
column from release run 44).

| Figure | Release 2.1 | Release 3.0 | Release 3.1 |
|---|---|---|---|
| Die | 228.96 x 114.48 um, 26,211 um2 | 210.60 x 105.30 um, 22,176 um2 | 210.60 x 105.30 um, 22,176 um2 |
| Core | 220.32 x 110.16 um, 24,270 um2 | 201.96 x 100.98 um, 20,394 um2 | 201.96 x 100.98 um, 20,394 um2 |
| Memories | 6,347.7 um2 (7) | 6,347.7 um2 (7) | 6,347.7 um2 (7) |
| Logic | 3,442.2 um2 (41,187) | 3,470.8 um2 (41,792) | 3,483.2 um2 (42,220) |
| Flops | 4,211.8 um2 (11,527) | 4,205.2 um2 (11,527) | 4,229.4 um2 (11,599) |
| Clock tree and gates | 195.3 um2 (813) | 189.7 um2 (785) | 185.0 um2 (769) |
| Hold buffers | 286.7 um2 (4,034) | 323.5 um2 (4,645) | 311.4 um2 (4,451) |
| Spares and their ties | 93.6 um2 (621) | 93.6 um2 (621) | 93.6 um2 (621) |
| Taps and end caps | 104.0 um2 (3,566) | 96.4 um2 (3,305) | 96.4 um2 (3,305) |
| Tie cells | 4.2 um2 (96) | 4.2 um2 (95) | 4.2 um2 (95) |
| Standard cells | 8,233.7 um2 (58,278) | 8,287.0 um2 (59,465) | 8,306.7 um2 (59,755) |
| Utilization at the floorplan / at the end | 52.9% / 60.5% | 62.9% / 72.2% | 63.4% / 72.3% |
| Routed signal wire | 405.2 mm | 412.5 mm | 411.9 mm |

Three floorplans were judged at placement and global routing for 3.0 (run
record 42), and 3.1 takes the one that went on unchanged. Its layout run 46
routed clean with 1 track of global overflow after the second extra pass
and none at the end. The ECO stage repairs the paths between the two clocks
for a `cfg_clk` 30 ps early or late (run 43), and moves logic that reads an
output's net behind the port buffer, without which layout run 46a stopped
there. Release 2.1's metal-only ECO is described in its record
(`runs/r36_release_2_1.rst`) and runs in release 2.1's copy.

### Power

| Power at SS, workload (mW) | Release 1.1 (run 29) | Release 2.0 (run 33) | Release 2.1 (run 39) | Release 3.0 (run 44) | Release 3.1 (run 47) |
|---|---|---|---|---|---|
| Memories, fixed figures | 26.000 | 26.000 | 26.000 | 26.000 | 26.000 |
| Memory clock pins | 17.327 | 0.271 | 0.271 | 0.271 | 0.271 |
| Memory views, other pins and leakage | 0.905 | 0.906 | 0.906 | 0.905 | 0.905 |
| Flops | 4.193 | 4.201 | 4.201 | 4.189 | 4.229 |
| Clock tree and gates | 2.410 | 2.441 | 2.441 | 2.452 | 2.329 |
| Other cells | 0.710 | 0.682 | 0.682 | 0.716 | 0.703 |
| Block | 51.547 | 34.501 | 34.501 | 34.533 | 34.437 |

Release 2.0's one measure, gating each memory's clock by its enable, saved
17.06 mW at the clock pins, as its plan estimated (`make power-breakdown`).
Each pin toggles in 0.7% to 5.0% of the workload's cycles, exactly its
enable's duty (`make power-gate-check`). Release 3.0 draws 0.03 mW more
than 2.1: 611 more hold buffers and a slightly longer wire. Release 3.1
draws 0.10 mW less than 3.0: its divider's 78 flops take 0.064 mW, and the
shorter clock tree 0.12 mW less (`make power-breakdown` on record run 47,
whose DEF release run 49 rebuilt and whose power it repeated).

### DRC coverage

Sign-off's DRC cuts the 3.1 die, 3.0's, into 242 windows of about 10 um
(22 by 11) and runs the deck on 49 of them in a run, drawn from the run's
seed. The windows that a seed draws depend on the seed and the die, not on
the layout, so the release run's draw is that of record run 47, and the
seeds that added most on 3.0 (chosen from the windows of seeds 1 to 60,
read before their deck ran) add as much on 3.1. Beside the release draw,
nine further draws ran on layout run 46, whose DEF the release rebuilt
exactly (`make drc-seeds`: seeds 16, 8, 6, 31, 35, 17, 12, 3 and 59, each
with its own `--out`, 6 to 7 minutes a draw on 4 threads, two at a time).
Every draw passed with 0 judged markers. `make drc-windows` maps each
window file to the window that holds the most of its layers whole: a
window over a memory holds few shapes, so one file each of seeds 12 and 59
fitted two windows equally and is left out. The draws together check 183
windows (`runs/drc_coverage.txt`; 3.0: 186 with the same seeds):

    ##.#..#.#..###...#####
    ####..##...###...#####
    ####...#...###...#####
    #####..##..###.#######
    #####..##...##.#######
    #####.###...##.#######
    #####.###...##...#####
    #####.###...##.######.
    #########..###.#######
    ######################
    .#####################

(`#` checked, `.` not; north at the top, the clock and register pins on
the west edge.) The 59 windows left are not checked, nearly all over the
four banks and the counter memory, which the sampler draws rarely, and the
die is not covered.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.0 | bc67f58 | Layout run 24 from the RTL frozen at eedf347. GDS, DEF, LEF abstract, Liberty models and stand-alone SDC of the `func` and `shift` modes at SS and FF, netlist, SPEF and pin table. Signed off by `make release` at that commit (record in `runs/r25_release_1_0.rst`). |
| 1.1 | 611c4e2 | Frame size taken between lists, `FRAME_SIZE` at 0x02C and `STATUS[2]`, the pop-to-first-beat assertion widened to every list. An ECO on the rebuilt 1.0 layout: 419 cells added, 57 removed, 0 resized or moved, 831 nets rerouted (sign-off's frozen figures). Signed off by `make release` at that commit (record in `runs/r29_release_1_1.rst`). |
| 2.0 | 15131bc | Memory clocks gated by their enables: 34.5 mW on the workload at SS against 51.5 mW. A new layout from the 2.0 RTL with 552 spare cells, on 1.1's die, ports, pins and pin order. The same views, written by `make release` into `build/handoff`, with their timing models compared to 1.1's. Signed off by `make release` at that commit (record in `runs/r34_release_2_0.rst`). |
| 2.1 | 40f88b5 | A list popped at a cfg reset keeps the frame size in force at its pop (`list_free` in `fhs_regs`). A metal-only ECO on the rebuilt 2.0 layout: 2 spare cells used, 0 cells added, removed, resized or moved, 6 nets rerouted (sign-off's frozen figures, base layers kept). The same views, written by `make release` into `build/handoff`, with their timing models compared to 2.0's. Signed off by `make release` at that commit (record in `runs/r36_release_2_1.rst`). |
| 3.0 | 5bfdbba | Release 2.1's function and netlist in a new layout on a die of 22,176 um2, 15% below 2.1's, with the same ports, edges and pin order at new positions. Views at SS, TT and FF, written by `make release` into `build/handoff`, with their timing models compared to 2.1's. Signed off by `make release` at that commit (record in `runs/r44_release_3_0.rst`). |
| 3.1 | b7c272a | A dropped list walked one descriptor a cycle, with a divider behind the bank read counting its frames (`fhs_walker`). A new layout of the 3.1 netlist on 3.0's floorplan, with 3.0's ports, pin shapes, pin order and outline (sign-off frozen against 3.0's rebuilt DEF) and 3.0's LEF abstract and pin table byte for byte. Views at SS, TT and FF, with their timing models compared to 3.0's. Signed off by `make release` at that commit (record in `runs/r48_release_3_1.rst`). |

`rtl/` holds the RTL of release 3.1, and the repository builds release
3.1's layout (`make gds`). Earlier releases are rebuilt from this
checkout's files. For each of 1.0, 1.1, 2.0, 2.1 and 3.0 (commits bc67f58,
611c4e2, 15131bc, 40f88b5 and 5bfdbba), `releases/RELEASE.patch` and
`tools/release_RELEASE.patch` take a copy of the checkout to the files of
the release's commit, and `releases/RELEASE.md5` lists every file that the
copy must then hold, with its sum. `releases/write_patches.sh` writes them
from the index, so run it after `git add` whenever a file that they cover
changes, and commit its output with the change. The copies of 2.0 and 2.1
also hold their own `releases/releases.mk`, which their Makefiles read, but
not their patches of the older releases, so a copy's own release targets
stop at their first patch. Release 2.1's copy is an ECO on 2.0's layout,
so `make gds-2.1` builds 2.0's copy first and links it into 2.1's.

| Target | What it does |
|---|---|
| `make gds-1.0`, `gds-1.1`, `gds-2.0`, `gds-2.1`, `gds-3.0` | Builds the copy in `build/releases/RELEASE/tree` with its own targets, layout and synthesis on 4 threads, and checks its final DEF against the released MD5 sum |
| `make ci-1.0`, `ci-1.1`, `ci-2.0`, `ci-2.1`, `ci-3.0` | Sign-off's design and bench checks of the copy with its own configuration |
| `make handoff-1.1`, `handoff-2.0`, `handoff-2.1`, `handoff-3.0` | Sign-off's slack check of the copy's layout, then its timing models (SS and FF, and TT for 3.0) in `build/handoff_1_1`, `build/handoff_2_0`, `build/handoff_2_1` or `build/handoff_3_0` of the copy |
| `make model-changes` | This checkout's timing models against those of 3.0, table by table, into `build/handoff/model_changes` |
| `make model-changes-1.1`, `model-changes-2.0`, `model-changes-2.1` | The same against 1.1, 2.0 or 2.1 |

`make signoff` builds release 3.0, whose final DEF is the start of the
frozen check, and `make release` runs its `handoff-3.0` for the model
comparison. `make gds-3.0` rebuilt 3.0's DEF (5e3edde0) on 4 threads in
180 s, the same as `make gds` of a clean clone of 5bfdbba on 8 threads, and
`make handoff-3.0` wrote its six models in 264 s, each of 3,047 tables.
Earlier rebuilds:

| Run (commit) | Result | Time |
|---|---|---|
| `make release` (b7c272a), run 49, and (48488ab), run 48 | 3.0 DEF 5e3edde0, the released one, in each release run's clean clone | part of runs 48 and 49 |
| `make gds-2.1` from an empty build folder, 2.0's copy included | 2.1 DEF eed9023a; `make handoff-2.1` gave models that compare with 2.0's as release run 39's did (6 tables moved at SS, 4 at FF) | 424 s |
| `make release` (5bfdbba), run 44 | 2.0 DEF 4099fd5f and 2.1 DEF eed9023a, the released ones, in the release's clean clone | part of run 44 |
| `make gds-1.1 gds-1.0` in a clean clone of 302e5ed | 1.0 start 40aaef7d, 1.1 DEF f01bb2f2 and 1.0 DEF 40aaef7d, the released ones | 771 s |
| `make gds-2.0` (7432d6c) | DEF 4099fd5f, the released one; the copy's netlist equals 2.0's synthesis, and its GDS has the content of run 35's (KLayout's layout comparison) | 407 s |
| `make gds-1.1` (7432d6c) | 1.0 start 40aaef7d and 1.1 DEF f01bb2f2, the released ones | 527 s |
| `make gds-1.1`, then `make gds-2.0`, in a clean clone of c19888b | 1.0 start 40aaef7d, 1.1 DEF f01bb2f2 and 2.0 DEF 4099fd5f, the released ones | 495 s and 348 s |
| `make handoff-2.0` (77f4b73) | slack 42 of 42 items passed (setup +254.5 ps, hold +12.6 ps); four models of 3,047 tables each, byte for byte those of release run 35 | 815 s, 666 s of it sign-off |
| `make model-changes-1.1` (edb57ed) | 2.0's models against 1.1's: 2,756 (SS) and 2,742 (FF) of 3,047 tables moved by 1.0 ps or more in each mode, as in run 35 | 539 s |

## Open items and known gaps

Nothing is pending. These gaps remain and are written down where they apply:

- **The saving holds for the memories' views.** The views charge 1.345 pJ
  for every clock edge whether the memory is enabled or not, and the gates
  remove that charge. A memory whose chip enable already stops its array
  would save about 0.06 to 0.9 mW (Schio-FHS plan, Release 2.0: power;
  review row P1), so on silicon the block would stay near 50 mW. No power
  run with views that charge only enabled edges was made. The figure also
  holds for the workload run alone.
- **Two instances side by side.** The die is 19.5 pitches of the 10.8 um
  M9 straps wide, with 18 VDD and 19 VSS straps. Two instances abutted
  east to west would put the second's VSS straps where the first has VDD,
  so the NIC must place them on the 10.8 um grid (5.4 um apart) or feed
  each from its own bumps (review row A5, integration notes).
- **IR drop depends on the top's feed.** Sign-off feeds each rail along
  every M9 strap and reads 1.31%. Fed only at assumed bumps (run 50, `make
  ir-feed`, on the layout of run 46), the block drops 1.76% / 1.79% (VDD /
  VSS) with each rail's bumps 50 um apart on 16 um pads and 2.47% / 2.54%
  with one point feed a bump, but 5.57% on VDD and 3.18% on VSS at a 100 um
  pitch (3.0: 5.59% and 3.19%), each at the header memory, so a 100 um
  pitch is not enough. The chip's bump
  plan is not known here, so these are conditions for the top (integration
  notes, Feeding the straps), not a check of the block.
- **DRC coverage.** Sign-off's DRC draws 49 windows of the die's 242 in a
  run. The release draw and nine further draws on the 3.1 layout check 183
  windows, all clean. The 59 others, nearly all over the memories, which
  the sampler reaches rarely, were not checked (see DRC coverage). The
  window of a file over a memory is found from few shapes, so two of the
  490 files were left out.
- **The insert-key feed is near its reach.** In the 3.0 layout its source
  stood 58 um from the registers, inside the 60 um that the clock step
  allows, and a placement that moves that tree net 2 um further stops the
  clock step with `FLW-0952` (review row A4). The 3.1 layout found a source
  within reach; its distance was not measured.
- **M6 over banks 1 and 2.** An M6 band there used up to 94% of its tracks
  in the 3.0 layout (review row A3), whose floorplan 3.1 keeps, so a later
  metal-only change whose nets cross it should be routed before it is
  committed. The band was not measured again on the 3.1 layout.
- **Drops at a cfg reset's first edge.** `cfg_reset_at_pop` sweeps a cfg
  reset around 16 drops too, but `air_clk` sets when a drop is decided, so
  a drop claimed at the reset's first edge itself is reached at some seeds
  only (not at seed 23 run alone). The run notes it and does not fail.
- **List table read beside a write of the same word (review row P3).** Two
  lists share a list-table word, and a read of one half in the edge that
  writes the other half returns the old word in the model. The design
  relies on that; a register file may not. `make list-collision-check`
  fails with a model that returns noise on such a collision (22 of 44
  appends dropped) and is a listed miss until the macro's behaviour is
  known.
- **Surviving mutants.** The three of 1.0 (the Gray synchronizer's reset
  term, the sorter's sweep, the list table's `read_upper` on idle cycles).
  `!pop_plan` stuck at 1 in `list_idle` changes the MAC stream when a cfg
  reset falls in the two core cycles after a pop is planned at a `cfg_clk`
  edge. The bench's `cfg_reset_at_pop` in run 7 catches it in sign-off's
  mutant check, and `make cfg-reset-pop-check-cases` shows the own check
  failing on it in phase 0 at offsets 5 and 6. Mutant 106 of 1.0 is caught
  only through a test's own stimulus check.
- **Pops seen only in own runs.** Sign-off's bench, mutant and gate-level
  runs see the ports alone, so the checks on lists popped while a change
  waits, the hold in a cfg reset, the wait bounds and the n + 8 bound on
  each dropped list's report run only in the project's own RTL runs (`make
  bench-check`, in CI and `make signoff`). Pop to first beat is checked in
  every sign-off run by the RTL assertion, and `drop_walk` judges the lists
  behind dropped ones from the ports.
- **Short dropped lists report later.** A dropped list of n descriptors
  reports n + 5 cycles after its pop, so a one-descriptor list takes 6
  cycles where release 3.0 took 3, and a burst of such lists drains at one
  every eight cycles instead of five or six. A list of three descriptors
  or more, or of four frames or more, is reported sooner than before.
- **The update queue full with the faster walk.** The bursts of short
  dropped lists in `drop_walk` never fill the counter update queue, since
  dropped lists now pop at least 8 cycles apart and an update takes 4. The
  queue-full case stands on the earlier tests (`drop_storm`,
  `counter_updates`), which were not measured for it here.
- **The walker in lockstep.** `make lockstep` runs release 2.0 with this
  checkout's walker, so the walker itself is compared with 2.0's only in
  the four runs that drop no list (`make lockstep-walker`). Its dropped
  walks are judged by the bench (counts, the n + 8 bound, the lists behind)
  and by the walker's formal reach check, not cycle for cycle.
- **One uncovered branch.** `fhs_builder.sv:484` (the counter accounting
  holding while a second list ends and the previous update waits) is not
  covered and not excluded (Schio-FHS formal proofs, Open branch in the
  builder).
- **Scan.** `scan_en` is held by case analysis in both modes and timed in
  neither (review row P5). In shift every memory is clocked and takes what
  the chains present, so a scan test overwrites the header table and the
  counters (integration notes, Scan).
- **Spare cells.** All 552 spares of the 3.1 layout are free, inputs tied
  low. A spare flop has no reset and only `QN`, and its clock pin sits on
  no balanced leaf (Schio-FHS plan, Spare cells).
- **Release 2.1's ECO** (`eco/` and its three bad patches), which later
  layouts no longer need, runs only in 2.1's copy, built from commit
  40f88b5 (`make gds-2.1` runs the ECO; the bad patches are its copy's own
  `make eco-layout-cases`, not run here) and outside CI. Its patch was
  written, not derived, and sign-off's proofs stand behind it.
- **The east memories' offsets** are kept in two places, the skew plan's
  pattern and `CLOCK_OFFSET_EAST_GROUPS` of the clock tree settings. In
  the 3.1 layout one east pin ends 12.9 ps off its plan at SS (62.1 against
  75 ps), inside the 15 ps that the clock check allows but with little to
  spare.
- `MTU` must be at most 16,365 (review row F10), the list tag is
  `deadline[11:0]`, the R8 byte-counter wrap is not reached in a run, the
  bank-sharing tests rely on the design's bank rotation, and the builder
  leaves idle beats between lists of frames under 6 beats.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the own
bench runs that read the pops (`make bench-check`), the cfg reset sweep
around a pop with its mutant case (`make cfg-reset-pop-check
cfg-reset-pop-check-cases`), the comparison with release 2.0 and its bad
inputs (`make lockstep lockstep-cases lockstep-walker
lockstep-walker-cases`), the bad
inputs of the timing model comparison, the power checks, the DRC window
count and the drop figures of `make ir-feed`, the formal proofs behind the
coverage exclusions and of 2.1's fix with their bad inputs, the flow
through placement on the 3.1 floorplan (which stops on an illegal cell or
macro and on an unconnected supply pin), equivalence of the placed netlist
with the RTL, sign-off's early check of the placed layout, the floorplan,
spare cell and scan check with its bad inputs, the area report's bad input,
and the design and bench checks of releases 1.0 to 3.0 in their rebuilt
copies. It passed with an empty HOME in a clean clone of commit 2d34f10
in 16 minutes (955 s), and in a clean clone of 48488ab (release run 48's
commit) in 17 minutes (1,016 s), with release run 48 running beside it.
Since the release commit b7c272a, commits have changed only documents,
records, the pictures and the release patches that `write_patches.sh`
writes from them.

`make signoff` synthesizes the RTL, lays out release 3.1 to GDS (`make
gds`), rebuilds release 3.0 to its released DEF in its copy (`make
gds-3.0`), the start of the frozen check, then
runs the full sign-off (`signoff run signoff/schio_fhs.toml`, both modes at
SS, TT and FF, with the block's faults planted in copies), the project's
own checks on the layout, the proofs, the own bench runs, the equivalence
of the final netlist (`make final-equiv`), the check that sign-off's power
run shows every memory clock gated (`make power-gate-check`) and the report
of 2.1's thinnest path with its bad input (`make thin-path
thin-path-cases`). All run even when one fails, and the target fails if any
does. `make release` runs the same with the release bars (`--release`),
then writes the hand-off views, checks them, compares their timing models
with release 3.0's (`make model-changes`, which runs `handoff-3.0` in 3.0's
copy) and writes the area table (`make area-report`). From a clean checkout
it took 51 minutes (3,033 s) on 8 threads, with the bump-feed runs beside
it for its first 7 minutes (run 49). Other targets: `make synth`,
`make floorplan`, `make place`, `make route`, `make gds`, `make equiv`,
`make own-checks`, `make own-checks-cases`, `make formal-cases`, `make
pin-skew`, `make thin-path`, `make power-breakdown`, `make ir-feed`, `make
drc-seeds`, `make drc-windows`, `make area-report`, `make bench-run`, `make
bench-seeds`, `make bench-cases`, `make memory-read-check`, `make
memory-gating-compare`, `make layout-picture`, `make congestion-picture`,
`make congestion-picture-cases`, `make handoff`, `make handoff-check`,
`make handoff-check-cases` and the release targets above. The build folder
`build/` may be a link to a cache folder, and every stage is rebuilt when
the content of its inputs changes.

The project needs the installed `signoff` command (sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
OpenROAD, Yosys, SymbiYosys with Yices, Verilator, KLayout, git (for
`releases/write_patches.sh` only) and `patch`. The synthesis, layout,
simulation and equivalence tools, their versions and which one runs each
step are listed in [tools/README.rst](tools/README.rst).

### Release 2.0 in lockstep

Release 3.1 changes the walk of dropped lists and nothing else, and release
2.1 changed the function only where a cfg reset's first `cfg_clk` edge
claims a pop. Elsewhere the block's ports must behave exactly as release
2.0's, cycle for cycle. A dropped list's walk now ends at a new cycle,
which moves every later output of a run that drops a list, so the
comparison takes two forms:

- `make lockstep` builds release 2.0's RTL with the walker of this
  checkout (`LOCKSTEP_OWN`) and compares it with the block in each of the
  twelve bench runs of release 2.0's `design.json`. Every unit but the
  walker is thus held to 2.0's behaviour in every run.
- `make lockstep-walker` builds release 2.0's RTL with nothing taken from
  this checkout and compares it in the four runs that start from reset and
  drop no list (1, 3, 8 and 12), where only sent lists are walked. Each run
  must also end with the bench's note that no dropped list was walked.

Both rebuild release 2.0's RTL in its tree (`make release-tree-2.0`), copy
it to `build/lockstep` with every module and the package renamed with the
prefix `r20_`, and run the testbench, with `fhs_tb_pops` as usual, inside
`checks/lockstep_tb.sv`. That top places `r20_schio_fhs` beside the block
and drives it from the block's own input ports. Both releases use the
memory and cell models of `models/`, which must equal those of release
2.0, and the renamed copy must name no module of the block.

The 18 output ports are compared bit by bit at every rising edge of
`core_clk`, `cfg_clk` and `air_clk`, with the values that the edge samples,
and between edges, where any difference that lasts 1 ps counts. X and Z
are taken as values, so a bit that is X in one release and 0 in the other
is a mismatch, while X in both is not. The first mismatch ends the run with
one line for each port that differs:

    LOCKSTEP MISMATCH axil_rdata at 13078.882 ns (settled, after core_clk edge 10531): block 32'h1, 2.0 32'h0

A run passes only with exit status 0, the bench's `BENCH PASS` and the
closing `LOCKSTEP PASS` line, which counts the edges compared. A compile
error, a crash, a time-out (`LOCKSTEP_TIMEOUT`, 600 s) or a release tree
that cannot be rebuilt therefore fails it. `make lockstep-cases` plants each
`tests/cases/lockstep_*.patch` in a copy of `rtl/`, and its run must end
with a `LOCKSTEP MISMATCH` line. `make lockstep-walker-cases` runs run 10,
which drops lists from its first microseconds, with 2.0's own walker, and
needs its mismatch. All four targets are part of `make ci`.

The three runs with `+start=random` start both releases in the simulator's
two-state mode from the run's seed. The simulator draws each register's
start value from its hierarchical path, so the two releases would start
from different states. At 1 ps, before any clock edge, the testbench
therefore sets every variable of release 2.0 to the value of its twin in
the block (1,347 variables and 32 memories and register arrays).
`checks/lockstep_state.py` writes that copy from the header of a VCD dump
of the elaborated testbench, and it stops if a variable of release 2.0 has
no twin or if the block has one other than the fix's `u_regs.list_free`
and `u_regs.pop_plan`. A variable with a continuous driver is evaluated
afresh in release 2.0 once released, so it can still differ where the
block holds its drawn value; the run lists such variables and the outputs
decide. Release 2.0's own walker holds registers that the block's lacks,
so `make lockstep-walker` copies no state and takes no run with a random
start.

All twelve runs of `make lockstep` and the four of `make lockstep-walker`
passed, and the three bad inputs were rejected, in CI in a clean clone of
48488ab, release run 48's commit (4 threads, 1 to 4 s a run).

| Run | Tests | core_clk / cfg_clk / air_clk edges compared | With 2.0's own walker |
|---|---|---|---|
| 1 | `workload` | 44,060 / 22,030 / 26,904 | equal |
| 2 | `random` | 52,620 / 26,310 / 32,131 | drops lists |
| 3 | `core_reset`, `latch_reset` | 67,298 / 33,649 / 41,093 | equal |
| 4 | `cfg_reset`, `axil_resets`, random start | 42,527 / 21,264 / 25,969 | random start |
| 5 | `air_reset`, `crossing_resets`, random start | 83,675 / 41,838 / 51,094 | random start |
| 6 | `reset_sweep`, `reset_pairs`, random start | 104,509 / 52,255 / 63,817 | random start |
| 7 | `sorter_fill` | 38,086 / 19,043 / 23,256 | drops lists |
| 8 | `short_frames`, `list_chain` | 19,580 / 9,790 / 11,955 | equal |
| 9 | `intake_burst`, `size_changes` | 66,038 / 33,019 / 40,324 | drops lists |
| 10 | `drop_storm`, `counter_updates` | 50,472 / 25,236 / 30,819 | drops lists, the bad input |
| 11 | `stall_cases`, `size_resets` | 42,544 / 21,272 / 25,978 | drops lists |
| 12 | `registers`, `queue_worst` | 32,868 / 16,434 / 20,070 | equal |
| All | | 644,277 / 322,140 / 393,410 | |

| Bad input | Difference planted in the block | Rejected by |
|---|---|---|
| `lockstep_counter_high_word.patch` (run 10) | Bit 0 of carrier 23's byte counter high word inverted where the latch answers it | `LOCKSTEP MISMATCH axil_rdata at 13078.882 ns` |
| `lockstep_rdata_after_response.patch` (run 10) | `axil_rdata[31]` set once a counter response of carrier 23 is taken, while `axil_rvalid` is low | `LOCKSTEP MISMATCH axil_rdata at 13029.202 ns` |
| Run 10 with 2.0's own walker | The walk of release 2.0 | `LOCKSTEP MISMATCH desc_tready at 2899.450 ns` |

With 2.0's own walker, runs 2, 7, 9, 10 and 11 part at the first dropped
list (a slot freed at a new cycle shows on `desc_tready` first). The
comparison sees the ports only, in the stimulus of these twelve runs. None
of them puts a cfg reset's first edge on a pop claim, so the equality says
nothing about 2.1's fixed case, which `make cfg-reset-pop-check` and the
bench's `cfg_reset_at_pop` judge, and the walk of a dropped list is judged
by the bench alone (Schio-FHS plan, Release 3.1 testbench). A difference
inside the block that no run carries to a port passes, and so would a
difference that lasts less than 1 ps between edges.

### Planted faults

Sign-off's faults check plants each `[[fault]]` of
`signoff/schio_fhs.faults.toml` in a copy of the project and needs it to
turn a passing item into a failing one. The patches are in
`tests/cases/fault_*.patch`. The routed layout is not rebuilt for any fault.

| Fault | Hazard | Caught by |
|---|---|---|
| `memory_gate_late` | a memory clock gate that opens a cycle after its enable | bench |
| `memory_gate_open` | every single-port memory gate held open, which the power goal's margin hides | bench, through the gates' assertions |
| `memory_read_gate_late` | the list memory's read gate a cycle late | bench |
| `size_applied_at_once` | release 1.0's behaviour: a frame size taken under the lists in flight (F1) | bench, `size_changes` run |
| `frames_accept_late` | first beat 8 cycles after the pop | own bench run, the pop-to-first-beat check's message |
| `intake_no_queue_room` | write queue overflow (review S1) | bench, run 2's `drop_walk` first (the S1 case beside a dropped walk) |
| `intake_no_queue_room_unit` | the same, walker holding one bank | `make queue-check` |
| `gray_bus_unbounded` | Gray bits skewed by more than 793 ps (S4) | slack, setup/func/SS, release runs only |
| `gray_sync_one_stage` | metastable air time in the core | crossings, synchroniser/u_airtime.air_gray* |
| `builder_pop_beats` | first beat 8 cycles after the pop | bench, run 2 (`pop_to_first_beat`) |
| `cfg_reset_at_pop` | release 2.0's behaviour: the reset values applied and `PRB_PER_FRAME` recomputed under the list claimed at a cfg reset's first edge | bench, `sorter_fill`, `cfg_reset_at_pop` run |
| `walker_drop_per_frame` | release 3.0's walker: a dropped list walked one frame a cycle, so the list behind it is dropped as late | bench, run 2's `drop_walk` (142 errors, the first the list behind not sent by its deadline) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 3.1, one module per file, top `schio_fhs` |
| `models/` | Behavioural models of the four memory macros and three kit cells |
| `tb/` | Self-checking testbench and reference model, with `fhs_tb_pops.sv` as the top of the own runs that read the pops |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Floorplan, pin table, power grid, scan, spare cells, clock tree, routing, ECO and hand-off scripts |
| `checks/` | The project's own checks of what sign-off does not measure, and the lockstep testbench |
| `formal/` | Formal proofs of the branches that coverage excludes and of the 2.1 fix outside a cfg reset |
| `releases/` | Patches and file lists that rebuild releases 1.0, 1.1, 2.0, 2.1 and 3.0 from this checkout |
| `signoff/` | Sign-off configuration, faults, locked limits and the pending list |
| `doc/` | Plan, interface, review table, integration notes, formal proofs, skew schedule |
| `runs/` | Table and records of the layout runs, sign-off figures and excerpt |
| `tests/cases/` | Bad inputs that each own check must reject, and test patches |
| `tools/` | Tool-specific make includes, synthesis script and versions |
