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

**Status: release 2.1 signed off.** `make release` of commit 40f88b5 from
a clean clone (run 39) gave `SIGNOFF PASS schio_fhs-2.1: 31 passed; not
applicable: antenna, rebuilt, levels`, with sign-off's frozen check judged
against release 2.0's final DEF rebuilt in the run, keeping the base
layers, ports, pins, pin order and outline, and every own check, proof,
own bench run, the final netlist's equivalence and the hand-off check
passed. Release 2.1 fixes one fault of the function: a list popped at a
cfg reset now keeps the frame size in force at its pop (Schio-FHS
interface, Frame size changes), where 1.1 and 2.0 sent a 100-PRB section
as one 4,834-byte frame. The fix is a metal-only ECO on the spare cells of
release 2.0: two spares (`spare_08_1_4`, `INVx1`, and `spare_09_1_0`,
`NAND2x1`) take the new logic, 6 nets are routed again, and no cell is
added, removed, resized or moved. Release 2.0 gated each memory's clock by
its enable, and 2.1 keeps its 34.5 mW on the workload at SS. The release
run is recorded in `runs/r36_release_2_1.rst` (run 38 of commit af06a55
signed off but stopped in its hand-off step; run 39 is the rerun), with an
excerpt of run 39's sign-off in `runs/signoff_excerpt.txt`. After the
release the hand-off gained views at TT, and `make release` of commit
67a1726 from a clean clone (run 41, `runs/r41_release_views.rst`) gave
SIGNOFF PASS again with 117 of sign-off's 118 figures as in run 39 (all but
the simulation time) and the hand-off check passed on all six views. The
list of pending items (`signoff/pending`) is empty.

## Targets and results

Figures are from release run 39 and the project's own checks in it
(`runs/r36_release_2_1.rst`). Run 39 rebuilt release 2.0's layout to its
released DEF and the ECO to the DEF of layout run 36 (MD5 eed9023a), and
sign-off's record run 37 of that layout gave the same figures. The memories
have typical-only timing and power views, so every timing, power and IR
figure is an estimate. The figures of releases 1.0, 1.1 and 2.0 are in
their records (`runs/r25_release_1_0.rst`, `runs/r29_release_1_1.rst`,
`runs/r34_release_2_0.rst`).

| Target (specification) | Limit | Result | Judged by |
|---|---|---|---|
| Clock, core_clk | 805.664 MHz | met | sign-off slack |
| Setup slack, func, SS / TT / FF | >= 0 | +38.7 / +385.3 / +425.3 ps, TNS 0 (2.0: +254.5 at SS); the worst at SS is the new path from the window's pop decision to `u_regs.cfg_prb_per_frame[3]` | sign-off slack |
| Hold slack, func, SS / TT / FF | >= 0 | +32.2 / +20.7 / +12.6 ps, TNS 0 | sign-off slack |
| Setup slack, shift, SS / TT / FF | >= 0 | +917.6 / +1020.6 / +1080.6 ps, TNS 0 (reset ports, 1.24 ns bound) | sign-off slack |
| Hold slack, shift, SS / TT / FF | >= 0 | +32.2 / +20.7 / +12.6 ps, TNS 0 | sign-off slack |
| Port budgets from the mean clock arrival | as specified | met | sign-off slack and sdc |
| Port register skew, core_clk, SS | <= 62 ps | 11.6 ps | sign-off clocks |
| Clock-pin slew at TT | <= 60 ps | 29.3 ps | sign-off clocks |
| core_clk insertion delay, offsets aside, SS / FF | <= 350 ps | 297.8 / 167.1 ps | own clock check |
| Spread at flops, offsets aside, SS / FF | <= 80 ps | core_clk 45.7 / 24.8, cfg_clk 13.7 / 9.1, air_clk 1.9 / 2.0 ps | own clock check |
| Memory clock offsets, west (banks 0 and 1, list memory), SS / FF | plan 100 / 53 ps, within 15, at most 150 | 94.3 to 101.8 / 47.8 to 50.7 ps | own clock check |
| Memory clock offsets, east (banks 2 and 3, counter and header memories), SS / FF | plan 75 / 32 ps, within 15, at most 150 | 67.3 to 77.5 / 25.3 to 34.2 ps | own clock check |
| Insert-key offset, SS / FF | plan 50 / 27 ps, within 15, at most 150 | 44.1 to 46.6 / 24.1 to 26.6 ps | own clock check |
| Hold buffers | < 8% of cell area | 3.48% (4,034 cells, 286.7 um2) | own cell check |
| SLVT cells | <= 32% | 1.53% (892 of 58,278) | own cell check |
| Outline | 2:1, die at most 26,500 um2 | 228.96 x 114.48 um die (26,211 um2), 220.32 x 110.16 um core, as 1.1 and 2.0 | sign-off goals and frozen |
| Cells, places, fill, ports, pins, pin order, outline of 2.0 | unchanged (metal-only ECO) | 0 changes of each against 2.0's rebuilt final DEF: 0 cells added, removed, resized or moved, 6 nets rerouted | sign-off frozen (base layers) |
| Signal layers | M1 to M7 | met | sign-off routing |
| Routing | clean | 0 router violations | sign-off routing |
| Static IR drop at SS | <= 3% per rail | 1.26% (7.96 mV), fed along every M9 strap; 1.81% with bumps 50 um apart on each rail and 16 um pads, 3.76% with one point feed a bump (run 40, `make ir-feed`) | sign-off ir |
| DRC, LVS, routing | clean | 0 sign-off DRC markers judged in the release draw and in four further draws that together check every window a rerouted net crosses (DRC coverage below); LVS, routing and electrical clean (worst slew 0.2497 ns against 0.32 ns at SS) | sign-off |
| Paced MAC rate, workload run | 99.0 to 100.5 Gb/s | 100.23 Gb/s | sign-off bench |
| Pop to first MAC beat | <= 7 cycles | every list in the twelve own bench runs, worst 7 over 2,955 lists; the RTL assertion `pop_to_first_beat` in every sign-off run | RTL assertion, own bench runs |
| Same ports as release 2.0, cycle for cycle, but for a cfg reset at a pop | equal | equal in all twelve bench runs of release 2.0 (`make lockstep`); the register block's apply proven equal to 2.0's in every cycle out of reset (`make formal`, `fix_regs`) | own lockstep runs, own proof |
| Cells | about 50,000 (limit 100,000) | 47,984 synthesized (sign-off's count; 2.0: 48,144), 58,278 placed, 552 of them spare, 550 still free | sign-off size |
| Power, workload at SS | at most 41.2 mW (release 2.0 goal) | 34.5 mW (27.2 mW memories), as 2.0 | sign-off power and goals |
| Memory clocks gated | each pin only in cycles of its enable | every pin's edges equal its enable's duty | own power check |
| Coverage, lines / branches | >= 90% | 100.0% / 99.8% (4 walker branches excluded by proof, `fhs_builder.sv:484` uncovered) | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 19 | sign-off mutants |
| Block faults | each caught | 11 of 11 caught (the timing fault in release runs only), release 2.0's behaviour at a cfg reset among them | sign-off faults |
| Equivalence, netlist to RTL | equal | equal: the ECO's final netlist to the resynthesized 2.1 netlist and to the RTL (sign-off), and to the RTL by equivalence (`make final-equiv`) | sign-off equiv and rtl, own |
| Scan shift through 8 chains | intact | passes (six chains of 1,809 flops, 535 and 78), also with the 51 hold-cut capture points held unknown | own scan check |
| No control output unknown after reset | none | passes on the RTL and the final netlist | own reset check |
| core_clk / cfg_clk pin skew the top may allow | none | cfg_clk at most 25.1 ps later or 37.4 ps earlier (FF), as 2.0; at SS at most 61.2 ps earlier (2.0: 81.7), set by the new path | own pin skew check |
| Hand-off views | stand alone, consistent | pass (run 39): 4 constraint files, every endpoint within 0.0016 ps of sign-off, 4 models of the same 3,047 tables as 2.0's (6 at SS and 4 at FF moved by 1 ps or more, all on `axil_rdata[0]`, at most 2.4 ps), LEF and pin table byte for byte 2.0's. Since the release the hand-off also writes TT views of both modes: on run 39's sign-off and in release run 41 they pass the same check, every endpoint within 0.0014 ps, with clock-to-output falling from SS to TT to FF on all 228 clocked outputs, and the SS and FF models equal run 39's byte for byte | own hand-off check |

The skew schedule, with the paths each offset serves and the hold-buffer
area, is in `doc/skew_schedule.rst`, generated in release run 39 from the
2.1 layout. For each offset it
counts the setup and hold endpoints at its pins and gives the worst setup
path launched and captured there, with that path's slack once the offset
is taken out. The west memories' worst read has 337.6 ps at SS, and would
have 235.8 ps without their offset, while the worst path into them has
296.8 ps and would have 398.6 ps. The insert key's worst fan-out path has
279.9 ps, and 235.6 ps without its offset (`make skew-paths`). Where the power goes and what
each measure saved is in the power section of the plan, and what the top
level needs, with the hand-off views, the pin skew limits and what changed
in 2.1 and 2.0, in `doc/integration.rst`. The fix and its metal-only form
are described in the plan (Schio-FHS plan, Release 2.1: cfg reset at a
pop), and the review of the change in the review table (rows Q1 to Q7). The formal proofs behind the coverage
exclusions, and the proof that the fix's term acts only in a cfg reset, are
described in `doc/formal.rst`.

### The metal-only ECO

`make gds-2.1` rebuilds release 2.0 in its copy to its released DEF
(4099fd5f), then runs `eco/spare_eco.tcl` on a copy of its routed database
with the patch `eco/patch_2_1.tcl`. The patch is written against the names
of the 2.0 netlist: an inverter turns the `QN` of `u_window.list_idle` back
into `list_idle`, and a NAND2 makes `!(list_idle && !pop_plan)` from it and
`net26` (`!pop_plan`), which replaces `!list_idle` on the two gates of the
frame-size apply and of the pending flag's reset value. For each gate the
script takes the free spare of its master nearest the median of the pins it
joins, unties its inputs, moves the loads, reroutes only the nets whose pins
changed, and stops if a cell of the start changed master, place or
orientation, if a cell came in, or if the clock tree changed. Three bad
patches must stop it (`make eco-layout-cases`). No tool computes the patch
from the RTL; sign-off's `equiv` and `rtl` prove the result against the
resynthesized 2.1 netlist and the RTL.

| Spare | Master | Place (um) | Drives | From its target |
|---|---|---|---|---|
| `spare_08_1_4` | `INVx1_ASAP7_75t_R` | 137.29, 25.79 | `eco_list_idle` to `spare_09_1_0/A` | 9.98 um |
| `spare_09_1_0` | `NAND2x1_ASAP7_75t_R` | 152.28, 25.52 | `eco_list_busy` to `_054973_/B` and `_084289_/B` | 9.42 um |

Spares left: 550 (69 each of `AOI22x1`, `BUFx2`, `NOR2x1` and `OAI22x1`, 68
each of `INVx1` and `NAND2x1`, 138 `SDFHx1`). No spare flop was used, no
cell was left without a load, and no timing repair was needed. The rerouted
nets are `_011105_`, `net26`, the two new nets and the tie nets of groups
08_1 and 09_1; the router changed no other net's wires and left no
violation. Sign-off's frozen figures: 0 cells added, removed, resized or
moved, 6 nets rerouted. `doc/eco_2_1.png` shows the six nets
(`make eco-picture`).

![Nets rerouted by the 2.1 ECO](doc/eco_2_1.png)

The new path, from core registers through the window's pop decision and
the NAND2 to the frame-size registers in `cfg_clk`, is the block's worst
setup path at SS: +38.7 ps in sign-off (run 39), +15.0 ps in the flow's
own timing after the ECO (run 36). Hold on it is +50.5 ps at FF in the
flow (run 36). It also sets the
pin skew limit for an early `cfg_clk` at SS (61.2 ps), though FF's 37.4 ps
still binds.

### Power

| Power at SS, workload (mW) | Release 1.1 (run 29) | Release 2.0 (run 33) | Release 2.1 (run 39) |
|---|---|---|---|
| Memories, fixed figures | 26.000 | 26.000 | 26.000 |
| Memory clock pins | 17.327 | 0.271 | 0.271 |
| Memory views, other pins and leakage | 0.905 | 0.906 | 0.906 |
| Flops | 4.193 | 4.201 | 4.201 |
| Clock tree and gates | 2.410 | 2.441 | 2.441 |
| Other cells | 0.710 | 0.682 | 0.682 |
| Block | 51.547 | 34.501 | 34.501 |

Release 2.0's one measure, gating each memory's clock by its enable, saved
17.06 mW at the clock pins, as its plan estimated (`make power-breakdown`).
Each pin toggles in 0.7% to 5.0% of the workload's cycles, exactly its
enable's duty (`make power-gate-check`). Release 2.1 draws the same to
within 1 uW: its two spares and the branch it adds to `net26` switch with
the pops, and are small beside the rest.

### DRC coverage

Sign-off's DRC cuts the die into 276 windows of about 10 um (23 by 12) and
runs the deck on 56 of them in a run, drawn from the run's seed. The
nets that the 2.1 ECO routed again cross 13 windows (`make eco-windows`,
from the ECO's final DEF): 4,2 to 15,2 along the banks' south edge and
15,3. Beside release run 39's own draw, four further draws ran on layout
run 36, whose DEF the release rebuilt exactly (`make drc-eco-seeds`,
seeds 38, 42, 44 and 46, each with its own `--out`, 16 to 21 minutes a
draw on 4 threads). The seeds were chosen from 34 draws (seeds 31 to 64) whose windows were
read before their deck ran, as four that together reach all 13. Every draw
passed with 0 judged markers, and `make drc-eco-windows` finds all 13
windows checked (`+` on the map of the release draw and the four draws, `#`
the other windows they checked, 155 in all; `runs/drc_eco_coverage.txt`):

    ...##...#...#....####.#
    ....#..#....#....###.##
    #.##...#....##...######
    ####...##...#....#.###.
    #####..##...#...#####..
    #####..##...#...#####..
    #####..##...#...####...
    #####..#.....#...##....
    ######.##.####.+.##.#..
    .###++++++++++++#####..
    .#.##################..
    .#.##.###.#..#.#####...

Release 2.0's coverage, below, was measured on layout run 33, whose cells,
places and fill 2.1 keeps. Beside the 2.0
release run's own draw, ten further draws ran on layout run 33, whose GDS
has the same content as the release's (`make drc-seeds`, seeds 22, 6, 16,
2, 11, 14, 15, 20, 4 and 27, each with its own `--out`, 17 to 20 minutes a
draw on 4 threads). Every draw passed with 0 judged markers (40,122 to
42,083 markers in the rules that stock blocks break too, not judged).
`make drc-windows` maps each draw's window files to the die: together they
checked 198 of the 276 windows (`runs/drc_coverage.txt`):

    ...##..##...##...######
    ...###.##..###...######
    #####..##...##...######
    #####..##..###.########
    #####.###...##.########
    ######.##..###########.
    #####..##...##..#####..
    #####..##..###.####....
    #####..##...##.######..
    #########.############.
    ..###################..
    ..###################..

(`#` checked, `.` not; north at the top, the clock and register pins on
the west edge.) The seeds were chosen from 27 draws whose windows were read
before their deck ran: those draws reached 209 windows in all, so the
sampler draws the windows over the memories (the columns of dots) rarely
or never. The 78 windows left are not checked, and the die is not covered.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.0 | bc67f58 | Layout run 24 from the RTL frozen at eedf347. GDS, DEF, LEF abstract, Liberty models and stand-alone SDC of the `func` and `shift` modes at SS and FF, netlist, SPEF and pin table. Signed off by `make release` at that commit (record in `runs/r25_release_1_0.rst`). |
| 1.1 | 611c4e2 | Frame size taken between lists, `FRAME_SIZE` at 0x02C and `STATUS[2]`, the pop-to-first-beat assertion widened to every list. An ECO on the rebuilt 1.0 layout: 419 cells added, 57 removed, 0 resized or moved, 831 nets rerouted (sign-off's frozen figures). Signed off by `make release` at that commit (record in `runs/r29_release_1_1.rst`). |
| 2.0 | 15131bc | Memory clocks gated by their enables: 34.5 mW on the workload at SS against 51.5 mW. A new layout from the 2.0 RTL with 552 spare cells, on 1.1's die, ports, pins and pin order. The same views, written by `make release` into `build/handoff`, with their timing models compared to 1.1's. Signed off by `make release` at that commit (record in `runs/r34_release_2_0.rst`). |
| 2.1 | 40f88b5 | A list popped at a cfg reset keeps the frame size in force at its pop (`list_free` in `fhs_regs`). A metal-only ECO on the rebuilt 2.0 layout: 2 spare cells used, 0 cells added, removed, resized or moved, 6 nets rerouted (sign-off's frozen figures, base layers kept). The same views, written by `make release` into `build/handoff`, with their timing models compared to 2.0's. Signed off by `make release` at that commit (record in `runs/r36_release_2_1.rst`). |

`rtl/` holds the RTL of release 2.1, and the repository builds release 2.1
as the ECO on release 2.0's layout, which it rebuilds (`make gds-2.1`).
Earlier releases are rebuilt from this checkout's files. For each of 1.0,
1.1 and 2.0 (commits bc67f58, 611c4e2 and 15131bc), `releases/RELEASE.patch`
and `tools/release_RELEASE.patch` take a copy of the checkout to the files
of the release's commit, and `releases/RELEASE.md5` lists every file that
the copy must then hold, with its sum. `releases/write_patches.sh` writes
them from the index, so run it after `git add` whenever a file that they
cover changes, and commit its output with the change. The copy of 2.0 also
holds 2.0's own `releases/releases.mk`, which its Makefile reads, but not
2.0's patches of the older releases, so the copy's own release targets
(`gds-1.1`, `lockstep`, `release`) stop at their first patch.

| Target | What it does |
|---|---|
| `make gds-1.0`, `gds-1.1`, `gds-2.0` | Builds the copy in `build/releases/RELEASE/tree` with its own targets, layout and synthesis on 4 threads, and checks its final DEF against the released MD5 sum |
| `make ci-1.0`, `ci-1.1`, `ci-2.0` | Sign-off's design and bench checks of the copy with its own configuration |
| `make handoff-1.1`, `handoff-2.0` | Sign-off's slack check of the copy's layout, then its four timing models in `build/handoff_1_1` or `build/handoff_2_0` of the copy |
| `make model-changes` | This checkout's timing models against those of 2.0, table by table, into `build/handoff/model_changes` |
| `make model-changes-1.1` | The same against 1.1, into `build/handoff/model_changes_1_1` |

`make signoff` builds release 2.0, whose final DEF is both the ECO's start
and the start of the frozen check, and `make release` runs its
`handoff-2.0` for the model comparison. Release run 39 rebuilt 2.0's DEF
(4099fd5f) in its copy that way. Release runs 34 and 35 rebuilt 1.1's DEF (f01bb2f2) and its
1.0 start (40aaef7d) this way on 8 threads, and `make gds-1.0` rebuilt
1.0's DEF from its own commit's files in 306 s after run 34. The rebuilds
on 4 threads gave the released DEFs again, with other work on the machine:

| Run (commit) | Result | Time |
|---|---|---|
| `make gds-2.0` (7432d6c) | DEF 4099fd5f, the released one; the copy's netlist equals 2.0's synthesis, and its GDS has the content of run 35's (KLayout's layout comparison) | 407 s |
| `make gds-1.1` (7432d6c) | 1.0 start 40aaef7d and 1.1 DEF f01bb2f2, the released ones | 527 s |
| `make model-changes` (52fd191), on run 39's sign-off of the same layout | the four SS and FF models against 2.0's: 6 (SS) and 4 (FF) tables moved by 1.0 ps or more in each mode, as in run 39; the TT models named new, since 2.0 has none | 14 min, with `handoff-2.0` again |
| `make gds-1.1`, then `make gds-2.0`, in a clean clone of c19888b | 1.0 start 40aaef7d, 1.1 DEF f01bb2f2 and 2.0 DEF 4099fd5f, the released ones | 495 s and 348 s |
| `make handoff-2.0` (77f4b73) | slack 42 of 42 items passed (setup +254.5 ps, hold +12.6 ps); four models of 3,047 tables each, byte for byte those of release run 35 | 815 s, 666 s of it sign-off |
| `make ci-2.0 RELEASE_CI_JOBS=4` (77f4b73) | design 14 of 14 and bench 17 of 17 items passed | 163 s |
| `make model-changes` (5b2b766), with `HANDOFF_LAYOUT` and `HANDOFF_SIGNOFF` naming the 2.0 copy's layout and slack run | the checkout's four models against 2.0's: 3,047 tables each, 0 moved by 1.0 ps or more | 639 s, with `handoff-2.0` again |
| `make model-changes-1.1` (edb57ed), the same models | against 1.1's, rebuilt with `handoff-1.1`: 2,756 (SS) and 2,742 (FF) of 3,047 tables moved by 1.0 ps or more in each mode, as in run 35 | 539 s |

## Open items and known gaps

Nothing is pending. These gaps remain and are written down where they apply:

- **The saving holds for the memories' views.** The views charge 1.345 pJ
  for every clock edge whether the memory is enabled or not, and the gates
  remove that charge. A memory whose chip enable already stops its array
  would save about 0.06 to 0.9 mW (Schio-FHS plan, Release 2.0: power;
  review row P1), so on silicon the block would stay near 50 mW. No power
  run with views that charge only enabled edges was made. The figure also
  holds for the workload run alone.
- **Thin setup margin on the fix's path.** The path from the window's pop
  decision through the new NAND2 to the frame-size registers has +38.7 ps
  at SS, the block's worst (2.0's worst was +254.5 ps). It is met, and the
  ECO found nothing to gain from spares or rerouting: 0.34 ns of it lie in
  the registers' 2.0 logic after the new gate. A later change on this path
  may need a registered form of the term, which is an RTL change. The same
  path sets the SS pin skew limit for an early `cfg_clk` at 61.2 ps.
- **The ECO patch is written, not derived.** `eco/patch_2_1.tcl` names the
  2.0 netlist's nets and gates; no tool derived it from the RTL. It checks
  that each load is where it expects, and the proofs of sign-off's `equiv`
  and `rtl` and of `make final-equiv` stand behind it.
- **Drops at a cfg reset's first edge.** `cfg_reset_at_pop` sweeps a cfg
  reset around 16 drops too, but `air_clk` sets when a drop is decided, so
  a drop claimed at the reset's first edge itself is reached at some seeds
  only (not at seed 23 run alone). The run notes it and does not fail.
- **IR drop depends on the top's feed.** Sign-off feeds each rail along
  every M9 strap and reads 1.26%. Fed only at assumed bumps (run 40, `make
  ir-feed`, on the 2.1 layout), the block drops 1.81% with each rail's
  bumps 50 um apart on 16 um pads, but 3.76% on VSS with one point feed a
  bump and 3.11% on VDD at a 100 um pitch, each at the header memory. The
  chip's bump plan is not known here, so these are conditions for the top
  (integration notes, Feeding the straps), not a check of the block.
- **List table read beside a write of the same word (review row P3).** Two
  lists share a list-table word, and a read of one half in the edge that
  writes the other half returns the old word in the model. The design
  relies on that; a register file may not. `make list-collision-check`
  fails with a model that returns noise on such a collision (22 of 44
  appends dropped) and is a listed miss until the macro's behaviour is
  known.
- **DRC coverage.** Sign-off's DRC draws 56 windows of the die's 276 in a
  run. For 2.1 the release draw and four further draws checked every
  window that a rerouted net crosses (13), all clean. For the base layers,
  which 2.1 keeps, the 2.0 release draw and ten further draws checked 198
  windows, all clean; the 78 others, most of them over the memories, which
  no probed draw reached, were not checked in either release (see DRC
  coverage).
- **Surviving mutants.** The three of 1.0 (the Gray synchronizer's reset
  term, the sorter's sweep, the list table's `read_upper` on idle cycles).
  `!pop_plan` stuck at 1 in `list_idle`, which survived releases 1.1 and
  2.0, changes the MAC stream when a cfg reset falls in the two core cycles
  after a pop is planned at a `cfg_clk` edge. The bench's
  `cfg_reset_at_pop` in run 7 catches it in sign-off's mutant check, and
  `make cfg-reset-pop-check-cases` shows the own check failing on it in
  phase 0 at offsets 5 and 6. Mutant 106 of 1.0 is caught only through a
  test's own stimulus check.
- **Pops seen only in own runs.** Sign-off's bench, mutant and gate-level
  runs see the ports alone, so the checks on lists popped while a change
  waits, the hold in a cfg reset and the wait bounds run only in the
  project's own RTL runs (`make bench-check`, in CI and `make signoff`).
  Pop to first beat is checked in every sign-off run by the RTL assertion.
- **One uncovered branch.** `fhs_builder.sv:484` (the counter accounting
  holding while a second list ends and the previous update waits) is not
  covered and not excluded (Schio-FHS formal proofs, Open branch in the
  builder).
- **Scan.** `scan_en` is held by case analysis in both modes and timed in
  neither (review row P5). In shift every memory is clocked and takes what
  the chains present, so a scan test overwrites the header table and the
  counters (integration notes, Scan).
- **Spare cells.** 550 of the 552 spares are still free, inputs tied low.
  A spare flop has no reset and only `QN`, and its clock pin sits on no
  balanced leaf (Schio-FHS plan, Spare cells); 2.1 used none.
- **The east memories' offsets** are kept in two places, the skew plan's
  pattern and `CLOCK_OFFSET_EAST_GROUPS` of the clock tree settings.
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
cfg-reset-pop-check-cases`), the comparison with
release 2.0 and its planted differences (`make lockstep lockstep-cases`),
the bad inputs of the timing model comparison, the power checks and the drop figures of `make ir-feed`, the
formal proofs behind the coverage exclusions and of the 2.1 fix with their bad inputs, the
flow through placement (which stops on an illegal cell or macro and on an
unconnected supply pin), equivalence of the placed netlist with the RTL,
sign-off's early check of the placed layout, the floorplan, spare cell and
scan check with its bad inputs, and the design and bench checks of
releases 1.0, 1.1 and 2.0 in their rebuilt copies. It passed with an empty
HOME in a clean clone of commit 6b02e60 in 19 minutes (1,127 s), and in a
clean clone of c19888b in 24 minutes (1,467 s), with the rebuilds of
releases 1.1 and 2.0 running beside it, and in a clean clone of 67a1726,
after the TT views, in 22 minutes (1,300 s). A run on
1e70017 before it failed at the lockstep's copy of release 2.0, since that
commit had changed `tools/README.rst` without new release patches. CI does
not lay out release 2.0, so the ECO and its bad patches
(`make eco-layout-cases`) run in `make signoff` only.

`make signoff` synthesizes the 2.1 RTL, rebuilds release 2.0 to its
released DEF (`make gds-2.0`, the start of both the ECO and the frozen
check), runs the ECO to GDS (`make gds-2.1`), then the full sign-off
(`signoff run signoff/schio_fhs.toml`, both modes at SS, TT and FF, with
the block's faults planted in copies), the project's own checks on the
layout, the proofs, the own bench runs, the equivalence of the final
netlist (`make final-equiv`), the check that sign-off's power run shows
every memory clock gated (`make power-gate-check`) and the ECO's bad
patches (`make eco-layout-cases`). All run even when one fails, and the
target fails if any does. `make release` runs the same with the release
bars (`--release`), then writes the hand-off views, checks them and
compares their timing models with release 2.0's (`make model-changes`,
which runs `handoff-2.0` in 2.0's copy). From a clean checkout it took 73
minutes on 8 threads (run 39). Other targets:
`make synth`, `make gds-2.1`, `make eco-layout`, `make eco-picture`,
`make eco-windows`, `make drc-eco-seeds`, `make drc-eco-windows`, `make
place`, `make route`, `make gds` (a new layout of the RTL, which no
release uses), `make equiv`,
`make own-checks`, `make own-checks-cases`, `make formal-cases`,
`make pin-skew`, `make power-breakdown`, `make ir-feed`, `make bench-run`,
`make bench-seeds`, `make bench-cases`, `make memory-read-check`,
`make memory-gating-compare`, `make layout-picture`,
`make congestion-picture`, `make handoff`,
`make handoff-check`, `make handoff-check-cases` and the release targets
above. The build folder `build/` may be a link to a cache folder, and
every stage is rebuilt when the content of its inputs changes.

The project needs the installed `signoff` command (sign-off, configured in
`signoff/`), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
OpenROAD, Yosys, SymbiYosys with Yices, Verilator, KLayout, git (for
`releases/write_patches.sh` only) and `patch`. The synthesis, layout,
simulation and equivalence tools, their versions and which one runs each
step are listed in [tools/README.rst](tools/README.rst).

### Release 2.0 in lockstep

Release 2.1 changes the function only where a cfg reset's first `cfg_clk`
edge claims a pop, so elsewhere its ports must behave exactly as release
2.0's, cycle for cycle. `make lockstep` checks this in each of the twelve
bench runs of release 2.0's `design.json` (2.1 chains `cfg_reset_at_pop`
onto run 7, where the two differ by design). It rebuilds release 2.0's RTL
in its tree (`make release-tree-2.0`), copies it to `build/lockstep` with
every module and the package renamed with the prefix `r20_`, and runs the
testbench, with `fhs_tb_pops` as usual, inside `checks/lockstep_tb.sv`.
That top places `r20_schio_fhs` beside the block and drives it from the
block's own input ports. Both releases use the memory and cell models of
`models/`, which must equal those of release 2.0, and the renamed copy
must name no module of the block.

The 18 output ports are compared bit by bit at every rising edge of
`core_clk`, `cfg_clk` and `air_clk`, with the values that the edge samples,
and between edges, where any difference that lasts 1 ps counts. X and Z
are taken as values, so a bit that is X in one release and 0 in the other
is a mismatch, while X in both is not. The first mismatch ends the run with
one line for each port that differs:

    LOCKSTEP MISMATCH axil_rdata at 13078.882 ns (settled, after core_clk edge 10531): 2.1 32'h1, 2.0 32'h0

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
therefore sets every variable of release 2.0 to the value of its twin in
the block (1,345 variables and 31 memories and register arrays).
`checks/lockstep_state.py` writes that copy from the header of a VCD dump
of the elaborated testbench, and it stops if a variable of release 2.0 has
no twin or if the block has one other than the fix's `u_regs.list_free`
and `u_regs.pop_plan`. A variable with a continuous driver is evaluated
afresh in release 2.0 once released, so it can still differ where the
block holds its drawn value; the run lists such variables and the outputs
decide.

All twelve runs passed in `make lockstep` at commit 8e740b3, whose RTL and
bench are those of the release, on 4 threads in about 80 s, and both
planted differences were rejected.

| Run | Tests | core_clk / cfg_clk / air_clk edges compared |
|---|---|---|
| 1 | `workload` | 44,060 / 22,030 / 26,904 |
| 2 | `random` | 52,620 / 26,310 / 32,131 |
| 3 | `core_reset`, `latch_reset` | 67,298 / 33,649 / 41,093 |
| 4 | `cfg_reset`, `axil_resets`, random start | 42,527 / 21,264 / 25,969 |
| 5 | `air_reset`, `crossing_resets`, random start | 83,675 / 41,838 / 51,094 |
| 6 | `reset_sweep`, `reset_pairs`, random start | 104,509 / 52,255 / 63,817 |
| 7 | `sorter_fill` | 38,086 / 19,043 / 23,256 |
| 8 | `short_frames`, `list_chain` | 19,580 / 9,790 / 11,955 |
| 9 | `intake_burst`, `size_changes` | 66,042 / 33,021 / 40,326 |
| 10 | `drop_storm`, `counter_updates` | 50,408 / 25,204 / 30,780 |
| 11 | `stall_cases`, `size_resets` | 42,544 / 21,272 / 25,978 |
| 12 | `registers`, `queue_worst` | 32,868 / 16,434 / 20,070 |
| All | | 644,217 / 322,110 / 393,373 |

| Case in `tests/cases` | Difference planted in the block | Rejected by (run 10) |
|---|---|---|
| `lockstep_counter_high_word.patch` | Bit 0 of carrier 23's byte counter high word inverted where the latch answers it | `LOCKSTEP MISMATCH axil_rdata at 13078.882 ns` |
| `lockstep_rdata_after_response.patch` | `axil_rdata[31]` set once a counter response of carrier 23 is taken, while `axil_rvalid` is low | `LOCKSTEP MISMATCH axil_rdata at 13029.202 ns` |

The comparison sees the ports only, in the stimulus of these twelve runs.
None of them puts a cfg reset's first edge on a pop claim, so the equality
says nothing about the fixed case itself, which `make cfg-reset-pop-check`
and the bench's `cfg_reset_at_pop` judge. A difference inside the block
that no run carries to a port passes, and so would a difference that lasts
less than 1 ps between edges.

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
| `intake_no_queue_room` | write queue overflow (review S1) | bench, `queue_worst` run |
| `intake_no_queue_room_unit` | the same, walker holding one bank | `make queue-check` |
| `gray_bus_unbounded` | Gray bits skewed by more than 793 ps (S4) | slack, setup/func/SS, release runs only |
| `gray_sync_one_stage` | metastable air time in the core | crossings, synchroniser/u_airtime.air_gray* |
| `builder_pop_beats` | first beat 8 cycles after the pop | bench, random run (`pop_to_first_beat`) |
| `cfg_reset_at_pop` | release 2.0's behaviour: the reset values applied and `PRB_PER_FRAME` recomputed under the list claimed at a cfg reset's first edge | bench, `sorter_fill`, `cfg_reset_at_pop` run |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 2.1, one module per file, top `schio_fhs` |
| `eco/` | The 2.1 patch on the 2.0 netlist and the metal-only ECO script that applies it |
| `models/` | Behavioural models of the four memory macros and three kit cells |
| `tb/` | Self-checking testbench and reference model, with `fhs_tb_pops.sv` as the top of the own runs that read the pops |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Floorplan, pin table, power grid, scan, spare cells, clock tree, routing, ECO and hand-off scripts |
| `checks/` | The project's own checks of what sign-off does not measure, and the lockstep testbench |
| `formal/` | Formal proofs of the branches that coverage excludes and of the 2.1 fix outside a cfg reset |
| `releases/` | Patches and file lists that rebuild releases 1.0, 1.1 and 2.0 from this checkout |
| `signoff/` | Sign-off configuration, faults, locked limits and the pending list |
| `doc/` | Plan, interface, review table, integration notes, formal proofs, skew schedule |
| `runs/` | Table and records of the layout runs, sign-off figures and excerpt |
| `tests/cases/` | Bad inputs that each own check must reject, and test patches |
| `tools/` | Tool-specific make includes, synthesis script and versions |
