# Schio-FHS build

# Sorter depth, accepted from 24 to 48. It defaults to the RTL's own value, which sign-off elaborates,
# so that a netlist built with another depth is only ever a trial.
SORT_DEPTH ?= $(shell sed -n 's/^ *parameter int SORT_DEPTH = \([0-9]*\).*/\1/p' rtl/schio_fhs.sv)

RTL_FILES := rtl/fhs_pkg.sv $(sort $(filter-out rtl/fhs_pkg.sv,$(wildcard rtl/*.sv)))
MEMORIES := fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28

SIGNOFF_CONFIG := signoff/schio_fhs.toml
SIGNOFF_DIR := build/signoff/schio_fhs-3.1

# The own checks and the hand-off views read the flow's results, the views with the sign-off run of make
# signoff.
HANDOFF_SIGNOFF = $(SIGNOFF_DIR)

# The die, as flow/config.mk sets it, for the scripts that cut it into sign-off's DRC windows
DIE_SIZE := $(shell sed -n 's/^export DIE_AREA *= *0 0 \([0-9.]*\) \([0-9.]*\).*/\1 \2/p' flow/config.mk)

.PHONY: synth equiv early lock floorplan place

# Synthesis and equivalence, whose rules stand in tools/tools.mk
include tools/tools.mk

synth: $(SYNTH_NETLIST)

# Floorplan and placement, whose rules stand in tools/layout.mk
include tools/layout.mk

# Picture of the global-routing congestion map, whose rules stand in tools/pictures.mk
include tools/pictures.mk

# Hand-off views of the final layout, whose rules stand in tools/handoff.mk
include tools/handoff.mk

# The project's own checks, whose rules stand in tools/checks.mk
include tools/checks.mk

# Proofs of the branches that coverage excludes
include formal/formal.mk

# Single testbench runs in the simulator, whose rules stand in tools/bench.mk
BENCH_DIR := build/bench
include tools/bench.mk

# Releases 1.0 to 3.0, rebuilt in patched copies of this checkout
include releases/releases.mk


# Power by class, memory and register group, from the power report of a sign-off run
POWER_SIGNOFF ?= $(SIGNOFF_DIR)
POWER_DIR := build/power
POWER_CASES := power_instances_unparsed:power/instances.tsv power_activity_unparsed:activity/activity.tcl \
  power_lib_no_clock_energy:power/macro0.lib

.PHONY: power-breakdown power-breakdown-cases power-gate-check power-gate-check-cases

power-breakdown:
	mkdir -p $(POWER_DIR)
	python3 flow/power_breakdown.py $(POWER_SIGNOFF) > $(POWER_DIR)/breakdown.txt
	cat $(POWER_DIR)/breakdown.txt

# The small run in tests/cases must pass, and each edit of it must fail with its own message
power-breakdown-cases:
	rm -rf $(POWER_DIR)/cases
	mkdir -p $(POWER_DIR)/cases
	python3 flow/power_breakdown.py tests/cases/power_run > $(POWER_DIR)/cases/power_run.txt
	@for case in $(POWER_CASES); do \
	  name=$${case%%:*}; file=$${case#*:}; run=$(POWER_DIR)/cases/$$name; \
	  cp -r tests/cases/power_run $$run; \
	  sed -i -f tests/cases/$$name.sed $$run/$$file; \
	  if cmp -s tests/cases/power_run/$$file $$run/$$file; then echo "FAIL  $$name does not change $$file"; exit 1; fi; \
	  if python3 flow/power_breakdown.py $$run > $$run.log 2>&1; then echo "FAIL  $$name: passed, but must fail"; exit 1; fi; \
	  case $$name in \
	    *unparsed) message="$$file:[0-9]*: unparsed line";; \
	    *) message="no clock pin energy";; \
	  esac; \
	  if ! grep -q "^FAIL  .*$$message" $$run.log; then echo "FAIL  $$name failed for another reason:"; cat $$run.log; exit 1; fi; \
	  echo "PASS  $$name: $$(cat $$run.log)"; \
	done
# Every memory clock pin of a sign-off run toggles only in the cycles of its enable. The small run of
# tests/cases, whose clock pin toggles in every cycle, must fail, and with its pin gated it must pass.
power-gate-check:
	mkdir -p $(POWER_DIR)
	@python3 flow/power_breakdown.py --gated $(POWER_SIGNOFF) > $(POWER_DIR)/gated.txt; status=$$?; \
	  grep -E "^(PASS|FAIL)  " $(POWER_DIR)/gated.txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS  every memory clock pin is gated by its enable$$" $(POWER_DIR)/gated.txt; then \
	    tail -n 3 $(POWER_DIR)/gated.txt; echo "FAIL  power-gate-check ended with status $$status"; exit 1; fi

power-gate-check-cases:
	rm -rf $(POWER_DIR)/gate_cases
	mkdir -p $(POWER_DIR)/gate_cases
	@if python3 flow/power_breakdown.py --gated tests/cases/power_run > $(POWER_DIR)/gate_cases/ungated.txt 2>&1; then \
	  echo "FAIL  the ungated small run passed, but must fail"; exit 1; fi
	@grep -q "^FAIL  1 memory clock pins run in cycles whose enable is low" $(POWER_DIR)/gate_cases/ungated.txt \
	  || { echo "FAIL  the ungated small run failed for another reason"; tail -n 3 $(POWER_DIR)/gate_cases/ungated.txt; exit 1; }
	@echo "PASS  the ungated small run is rejected"
	cp -r tests/cases/power_run $(POWER_DIR)/gate_cases/gated
	sed -i -f tests/cases/power_gated.sed $(POWER_DIR)/gate_cases/gated/activity/activity.tcl
	@python3 flow/power_breakdown.py --gated $(POWER_DIR)/gate_cases/gated > $(POWER_DIR)/gate_cases/gated.txt \
	  || { echo "FAIL  the gated small run failed"; tail -n 3 $(POWER_DIR)/gate_cases/gated.txt; exit 1; }
	@echo "PASS  the gated small run passes"

# Further draws of sign-off's DRC on the final layout, each in a folder of its own, and the windows that the
# release run's draw and these cover together. Sign-off cuts the die into windows of about 10 um (22 by 11,
# 242 windows, on the 210.6 x 105.3 um die) and checks a fifth of them in a run; a window file that maps to
# no window stops the count.
DRC_SEEDS ?= 16 8 6 31 35 17 12 3 59
DRC_GRID := $(shell echo $(DIE_SIZE) | awk '{ c = int($$1 / 10); r = int($$2 / 10); print c + ($$1 > c * 10), r + ($$2 > r * 10) }')
DRC_WINDOWS = python3 checks/drc_windows.py $(DIE_SIZE) $(DRC_GRID)

.PHONY: drc-seeds drc-windows drc-windows-cases

drc-seeds:
	status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) -j 4 --only drc --seed $$seed --out build/signoff/drc_seed$$seed \
	    > build/signoff/drc_seed$$seed.log 2>&1 || status=1; \
	  tail -n 1 build/signoff/drc_seed$$seed.log; \
	done; \
	$(MAKE) --no-print-directory drc-windows || status=1; \
	exit $$status

drc-windows:
	$(DRC_WINDOWS) $(SIGNOFF_DIR)/drc $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed)/drc)

# A folder with no window files must stop the count, as must a needed window that no run checked and a
# rerouted net that the DEF lacks
drc-windows-cases:
	rm -rf build/drc_cases
	mkdir -p build/drc_cases/empty/drc
	@if $(DRC_WINDOWS) build/drc_cases/empty/drc > build/drc_cases/empty.log 2>&1; then \
	  echo "FAIL  an empty DRC folder was counted"; exit 1; fi
	@grep -q "^FAIL  build/drc_cases/empty/drc: no window files" build/drc_cases/empty.log \
	  || { echo "FAIL  the empty folder failed for another reason"; cat build/drc_cases/empty.log; exit 1; }
	@echo "PASS  an empty DRC folder is rejected"
	python3 tests/cases/drc_window_run.py build/drc_cases/one
	python3 checks/net_windows.py tests/cases/net_windows_case.def 228.96 114.48 23 12 tests/cases/net_windows_routed.txt \
	  > build/drc_cases/need.txt
	@grep -q "^WINDOWS 0,0 1,0 1,1$$" build/drc_cases/need.txt \
	  || { echo "FAIL  the case net's windows are not 0,0 1,0 1,1"; cat build/drc_cases/need.txt; exit 1; }
	@if python3 checks/drc_windows.py --need build/drc_cases/need.txt 228.96 114.48 23 12 build/drc_cases/one/drc \
	  > build/drc_cases/need.log 2>&1; then echo "FAIL  a needed window that no run checked was passed"; exit 1; fi
	@grep -q "^FAIL  2 of 3 needed windows unchecked: 1,0 1,1$$" build/drc_cases/need.log \
	  || { echo "FAIL  the unchecked windows failed for another reason"; cat build/drc_cases/need.log; exit 1; }
	@echo "PASS  needed windows that no run checked are rejected"
	@if python3 checks/net_windows.py tests/cases/net_windows_case.def 228.96 114.48 23 12 tests/cases/net_windows_missing.txt \
	  > build/drc_cases/missing.log 2>&1; then echo "FAIL  a rerouted net that the DEF lacks was passed"; exit 1; fi
	@grep -q "^FAIL  tests/cases/net_windows_case.def: net missing_net has no routed point$$" build/drc_cases/missing.log \
	  || { echo "FAIL  the missing net failed for another reason"; cat build/drc_cases/missing.log; exit 1; }
	@echo "PASS  a rerouted net that the DEF lacks is rejected"

# Static drop with the supplies fed at bump sites that the top might use, in place of sign-off's feed along
# every M9 strap: each rail's bumps PITCH um apart, over pads PAD um wide (0: one point on the nearest strap).
# These are figures for the top level, not a target, and a run without a drop figure for each rail fails.
IR_FEEDS ?= 50:16 50:0 100:16
IR_FEED_DIR := build/ir_feed

.PHONY: ir-feed ir-feed-cases

# The runs go side by side, on 4 threads each.
ir-feed: final
	mkdir -p $(IR_FEED_DIR)
	folders=; \
	for feed in $(IR_FEEDS); do \
	  pitch=$${feed%%:*}; pad=$${feed#*:}; name=bumps_$${pitch}_$${pad}; \
	  python3 flow/ir_feed.py config $(PNR_FINAL_DEF) $(SIGNOFF_CONFIG) --die $(DIE_SIZE) --pitch $$pitch --pad $$pad \
	    > $(IR_FEED_DIR)/$$name.toml || exit 1; \
	  signoff run $(IR_FEED_DIR)/$$name.toml -j 4 --only power,ir --out build/signoff/ir_$$name \
	    > build/signoff/ir_$$name.log 2>&1 & \
	  folders="$$folders build/signoff/ir_$$name"; \
	done; \
	wait; \
	for folder in $$folders; do tail -n 1 $$folder.log; done; \
	python3 flow/ir_feed.py report $$folders > $(IR_FEED_DIR)/drops.txt; status=$$?; \
	cat $(IR_FEED_DIR)/drops.txt; exit $$status

# A report with one rail's drop missing, and a DEF without M9 straps, must stop the script
ir-feed-cases:
	mkdir -p $(IR_FEED_DIR)
	@if python3 flow/ir_feed.py report tests/cases/ir_feed_no_drop > $(IR_FEED_DIR)/no_drop.log 2>&1; then \
	  echo "FAIL  a report without the VSS drop was passed"; exit 1; fi
	@grep -q "^FAIL  tests/cases/ir_feed_no_drop/report.json: no drop figure for VSS$$" $(IR_FEED_DIR)/no_drop.log \
	  || { echo "FAIL  the report failed for another reason"; cat $(IR_FEED_DIR)/no_drop.log; exit 1; }
	@echo "PASS  a report without the VSS drop is rejected"
	@if python3 flow/ir_feed.py config tests/cases/net_windows_case.def $(SIGNOFF_CONFIG) --die 10 10 --pitch 5 --pad 1 \
	  > $(IR_FEED_DIR)/no_straps.log 2>&1; then echo "FAIL  a DEF without M9 straps was passed"; exit 1; fi
	@grep -q "^FAIL  tests/cases/net_windows_case.def: no M9 strap of VDD$$" $(IR_FEED_DIR)/no_straps.log \
	  || { echo "FAIL  the DEF failed for another reason"; cat $(IR_FEED_DIR)/no_straps.log; exit 1; }
	@echo "PASS  a DEF without M9 straps is rejected"

# The block against release 2.0, cycle for cycle in every bench run, with the simulator's command lines in
# tools/lockstep.mk
include tools/lockstep.mk
include checks/lockstep.mk

# Area of this layout beside release 3.0's, by cell class, with the rules in checks/area.mk
include checks/area.mk

# Slack at SS of release 2.1's thinnest path (the window's pop decision to the frame-size registers) in this
# layout, with sign-off's parasitics. A layout without the end of that path must stop the report.
THIN_PATH_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
THIN_PATH = THIN_PATH_SDC=constraints/schio_fhs_func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(OPENROAD) -no_init -exit checks/thin_path.tcl

.PHONY: thin-path thin-path-cases

thin-path:
	mkdir -p build/thin_path
	THIN_PATH_DEF=$(PNR_FINAL_DEF) THIN_PATH_SPEF=$(THIN_PATH_SPEF) $(THIN_PATH) > build/thin_path/report.log 2>&1; \
	  status=$$?; grep -E "^(INFO|FAIL)  " build/thin_path/report.log; \
	  [ $$status -eq 0 ] && grep -q "^THIN PATH REPORTED$$" build/thin_path/report.log

thin-path-cases:
	mkdir -p build/thin_path
	@if THIN_PATH_DEF=$(PNR_FINAL_DEF) THIN_PATH_SPEF=$(THIN_PATH_SPEF) THIN_PATH_EDIT=tests/cases/thin_path_no_register.tcl $(THIN_PATH) \
	  > build/thin_path/case.log 2>&1; then echo "FAIL  a layout whose path end has lost its data input was reported"; exit 1; fi
	@grep -q "^FAIL  the report could not run: no path 2.1's path" build/thin_path/case.log \
	  || { echo "FAIL  the case failed for another reason"; tail -n 3 build/thin_path/case.log; exit 1; }
	@echo "PASS  a layout whose path end has lost its data input is rejected"

# Constraints and taps before routing, on the placed DEF that layout.mk names, else on the netlist
EARLY_DESIGN ?= $(SYNTH_NETLIST)

early: $(EARLY_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(EARLY_DESIGN) --out build/signoff_early

# Locked limits, testbench, design description and configuration
lock:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design --out build/signoff_lock

# Continuous integration: sign-off of the lock, design, bench, coverage and mutants, the own bench runs that
# read the pops, the cfg reset sweep around a pop with its bad input, the comparison with release 2.0 (with this
# checkout's walker, and with its own in the runs that drop no list) and its bad inputs, the formal proofs with their
# bad inputs, the bad inputs of the model comparison, the power breakdown and the drop figures, the flow through placement
# with its legality and supply checks, equivalence of the placed netlist, early sign-off of the placed
# layout, the floorplan and scan targets, the area report's bad input, and the quick checks of releases 1.0
# to 3.0
CI_DIR := build/ci

.PHONY: ci
ci:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff
	$(MAKE) bench-check model-changes-cases power-breakdown-cases power-gate-check-cases drc-windows-cases ir-feed-cases
	$(MAKE) cfg-reset-pop-check cfg-reset-pop-check-cases
	$(MAKE) lockstep lockstep-cases lockstep-walker lockstep-walker-cases
	$(MAKE) formal formal-cases
	$(MAKE) place
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_RESULTS)/3_place.v
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(PNR_PLACED_DEF) --out $(CI_DIR)/early
	$(MAKE) layout-check layout-check-cases
	$(MAKE) area-report-cases AREA_CASE_DEF=$(PNR_PLACED_DEF)
	$(MAKE) ci-1.0 ci-1.1 ci-2.0 ci-2.1 ci-3.0

# Full sign-off: the layout to GDS, release 3.0 rebuilt to its final DEF, which is the start that the frozen
# check compares with, the sign-off command, the project's own checks on the layout, the formal proofs, the
# bench runs that read the pops and the equivalence of the final netlist. All run even when one fails, and
# the target fails if any does. The pin skew check reads the parasitics that sign-off extracted, so that its
# limits are sign-off's.
SIGNOFF_FLAGS ?=
OWN_CHECKS = PIN_SKEW_SPEF_SS=$(SIGNOFF_DIR)/parasitics/SS.spef PIN_SKEW_SPEF_FF=$(SIGNOFF_DIR)/parasitics/FF.spef

.PHONY: signoff final-equiv

final-equiv: final
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_RESULTS)/6_final.v

signoff:
	$(MAKE) gds gds-3.0
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) -k own-checks $(OWN_CHECKS) || status=1; \
	$(MAKE) -k formal bench-check final-equiv power-gate-check thin-path thin-path-cases POWER_SIGNOFF=$(SIGNOFF_DIR) || status=1; \
	exit $$status

# Release: the full sign-off with the release bars, under which nothing may be open, then the hand-off
# views, their check, their timing models against those of release 3.0, and the area by class beside 3.0's.
# Run it from a clean checkout.
.PHONY: release
release:
	status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) handoff handoff-check HANDOFF_SIGNOFF=$(SIGNOFF_DIR) || status=1; \
	$(MAKE) model-changes HANDOFF_SIGNOFF=$(SIGNOFF_DIR) || status=1; \
	$(MAKE) area-report || status=1; \
	exit $$status
