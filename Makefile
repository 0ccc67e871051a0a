# Schio-FHS build

# Sorter depth, accepted from 24 to 48. It defaults to the RTL's own value, which sign-off elaborates,
# so that a netlist built with another depth is only ever a trial.
SORT_DEPTH ?= $(shell sed -n 's/^ *parameter int SORT_DEPTH = \([0-9]*\).*/\1/p' rtl/schio_fhs.sv)

RTL_FILES := rtl/fhs_pkg.sv $(sort $(filter-out rtl/fhs_pkg.sv,$(wildcard rtl/*.sv)))
MEMORIES := fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28

SIGNOFF_CONFIG := signoff/schio_fhs.toml

.PHONY: synth equiv early lock floorplan place

# Synthesis and equivalence, whose rules stand in tools/tools.mk
include tools/tools.mk

synth: $(SYNTH_NETLIST)

# Floorplan and placement, whose rules stand in tools/layout.mk
include tools/layout.mk

# Hand-off views of the final layout, whose rules stand in tools/handoff.mk
include tools/handoff.mk

# The project's own checks, whose rules stand in tools/checks.mk
include tools/checks.mk

# Proofs of the branches that coverage excludes
include formal/formal.mk

# Release 1.1: the patched RTL and its synthesis, then the ECO on the 1.0 layout, whose rules stand in
# tools/eco.mk
include eco/eco.mk
include tools/eco.mk

# Release 1.1 to GDS from a clean checkout: the 1.0 layout to its own GDS, then the ECO on it
.PHONY: gds-1.1
gds-1.1: gds
	$(MAKE) eco-gds

# Single testbench runs of release 1.1 in the simulator, whose rules stand in tools/bench.mk
include tools/bench.mk

# Constraints and taps before routing, on the placed DEF that layout.mk names, else on the netlist
EARLY_DESIGN ?= $(SYNTH_NETLIST)

early: $(EARLY_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(EARLY_DESIGN) --out build/signoff_early

# Locked limits, design description and configuration
lock:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design --out build/signoff_lock

# Continuous integration: sign-off of the lock, design and bench of release 1.0, and of the lock, design,
# bench, coverage and mutants of release 1.1 with its own bench runs and proofs, the formal proofs
# behind the coverage exclusions with their bad inputs, the flow through
# placement with its legality and supply checks, equivalence of the placed netlist, early sign-off
# of the placed layout, and the floorplan and scan targets. Release 1.0's RTL and bench no longer
# change, so its coverage and mutants are left to its release record.
CI_DIR := build/ci
SIGNOFF_CONFIG_1_1 := signoff/schio_fhs_1_1.toml

.PHONY: ci
ci:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench --out $(CI_DIR)/signoff
	$(MAKE) eco-src
	signoff run $(SIGNOFF_CONFIG_1_1) -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_1_1
	$(MAKE) eco-bench-check eco-formal eco-model-changes-cases
	$(MAKE) formal formal-cases
	$(MAKE) place
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_RESULTS)/3_place.v
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(PNR_PLACED_DEF) --out $(CI_DIR)/early
	$(MAKE) layout-check layout-check-cases

# Full sign-off of release 1.1: the 1.0 layout from a clean build to GDS, which must equal the released
# one, the ECO on it to its own GDS, the sign-off command with the 1.1 configuration, the project's own
# checks on the ECO's layout, the formal proofs, the bench runs that read the pops and the equivalence of
# the ECO's netlist. All run even when one fails, and the target fails if any does. The pin skew check
# reads the parasitics that sign-off extracted, so that its limits are sign-off's.
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := build/signoff/schio_fhs
SIGNOFF_DIR_1_1 := build/signoff/schio_fhs-1.1
ECO_CHECKS = CHECKS_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(ECO_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)" \
  PIN_SKEW_SPEF_SS=$(SIGNOFF_DIR_1_1)/parasitics/SS.spef PIN_SKEW_SPEF_FF=$(SIGNOFF_DIR_1_1)/parasitics/FF.spef

.PHONY: signoff signoff-1.0

signoff:
	$(MAKE) gds-1.1
	status=0; \
	$(MAKE) eco-start-check eco-frozen-check || status=1; \
	signoff run $(SIGNOFF_CONFIG_1_1) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR_1_1) || status=1; \
	$(MAKE) -k own-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) -k eco-formal eco-bench-check eco-equiv || status=1; \
	exit $$status

# Release 1.0's own sign-off, on the 1.0 layout
signoff-1.0:
	$(MAKE) gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) -k own-checks PIN_SKEW_SPEF_SS=$(SIGNOFF_DIR)/parasitics/SS.spef \
	  PIN_SKEW_SPEF_FF=$(SIGNOFF_DIR)/parasitics/FF.spef || status=1; \
	$(MAKE) formal || status=1; \
	exit $$status

# Release: the full sign-off with the release bars, under which nothing may be open, then the hand-off
# views of release 1.1, their check, and their timing models against those of 1.0. Run it from a clean
# checkout. Release 1.0 is made by this target at its own commit.
ECO_HANDOFF = HANDOFF_LAYOUT=$(ECO_RESULTS) HANDOFF_SIGNOFF=$(SIGNOFF_DIR_1_1) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  HANDOFF_WORK=$(ECO_DIR)/handoff_work

.PHONY: release
release:
	status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) handoff handoff-check $(ECO_HANDOFF) || status=1; \
	$(MAKE) eco-model-changes || status=1; \
	exit $$status
