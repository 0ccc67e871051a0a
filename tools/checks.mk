# The project's own checks: scan shift and reset in Poppy, the clock tree, cell mix and skew schedule in OpenROAD

CHECKS_DIR := build/checks
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_RESULTS ?= build/pnr/results/asap7/schio_fhs/base
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 1200
OPENROAD ?= openroad
CHECKS_OPENROAD = PLATFORM_DIR=$(CHECKS_PLATFORM) timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -threads $(CHECKS_THREADS) -exit
CHECKS_POPPY = timeout $(CHECKS_TIMEOUT) poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps

# Latest layout: the final DEF, else routing, clock tree or placement
CHECKS_DEF ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.def 5_route.def 4_cts.def 3_place.def)))

.PHONY: own-checks own-checks-cases scan-check scan-check-cases reset-check reset-check-netlist reset-check-cases \
  clock-check clock-check-cases cell-check cell-check-cases skew-schedule skew-schedule-cases

own-checks: scan-check reset-check reset-check-netlist clock-check cell-check skew-schedule
own-checks-cases: scan-check-cases reset-check-cases clock-check-cases cell-check-cases skew-schedule-cases

# The run of a check passes only with exit status 0 and its closing line
# $(1) command, $(2) log, $(3) closing line of a pass
define check-run
	@$(1) > $(2) 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO|NOTE) |^[A-Z ]+ (PASSED|FAILED)" $(2); \
	  if [ $$status -ne 0 ] || ! grep -q "^$(3)$$" $(2); then \
	    echo "FAIL  $(2) ended with status $$status"; tail -n 5 $(2); exit 1; \
	  fi
endef

# A bad input must fail for the reason that it plants, with the check itself able to run
# $(1) command, $(2) log, $(3) line that the failure must print
define check-case
	@$(1) > $(2) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(2): passed, but must fail"; exit 1; fi; \
	  if ! grep -q -E "$(3)" $(2); then echo "$(2): failed without the expected line"; tail -n 10 $(2); exit 1; fi; \
	  echo "$(2): rejected as it must be (status $$status)"; grep -E "$(3)" $(2) | head -n 3
endef

# Cell models
# Poppy runs the kit's own models, which exist for RVT only. The LVT and SLVT cells have the same function, so
# run-time copies under their names stand in for them. The user-defined primitives are guarded by macros and are
# defined once.
CELL_MODELS := $(CHECKS_DIR)/cells
KIT_MODELS := $(CHECKS_PLATFORM)/verilog/stdcell

$(CELL_MODELS)/models.f:
	@test -d "$(KIT_MODELS)" || { echo "FAIL  no cell models in $(KIT_MODELS)"; exit 1; }
	rm -rf $(CELL_MODELS)
	mkdir -p $(CELL_MODELS)
	for file in $(KIT_MODELS)/asap7sc7p5t_*.v; do \
	  name=$$(basename $$file .v); \
	  cp $$file $(CELL_MODELS)/$$name.v; \
	  for vt in L SL; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$file > $(CELL_MODELS)/$${name}_$$vt.v; done; \
	done
	ls $(CELL_MODELS)/*.v > $@

# Scan shift
# The netlist is written from the latest DEF, which also gives each chain's length and polarity.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLIST_RUN = SCAN_DEF=$(CHECKS_DEF) SCAN_NETLIST=$(1)/schio_fhs.v SCAN_CHAINS=$(1)/chains.f SCAN_EDIT=$(2) \
  $(CHECKS_OPENROAD) checks/scan_chains.tcl
SCAN_SIM_RUN = $(CHECKS_POPPY) -nospecify -f $(CELL_MODELS)/models.f models/*.v $(1)/schio_fhs.v checks/scan_shift_tb.sv \
  --top scan_shift_tb -f $(2)

define scan-netlist
	@test -f "$(CHECKS_DEF)" || { echo "FAIL  no layout DEF in $(CHECKS_RESULTS)"; exit 1; }
	@mkdir -p $(1)
	$(call check-run,$(call SCAN_NETLIST_RUN,$(1),$(2)),$(1)/netlist.log,INFO  chain 7: .*)
endef

scan-check: $(CELL_MODELS)/models.f
	@echo "Scan shift on $(CHECKS_DEF)"
	$(call scan-netlist,$(SCAN_DIR),)
	$(call check-run,$(call SCAN_SIM_RUN,$(SCAN_DIR),$(SCAN_DIR)/chains.f),$(SCAN_DIR)/shift.log,SCAN SHIFT PASSED)

# Cases: one scan flop, and one clock gate, whose scan enable is tied low
scan-check-cases: $(CELL_MODELS)/models.f
	$(call scan-netlist,$(SCAN_DIR)/bad_flop_enable,$(CURDIR)/tests/cases/scan_bad_flop_enable.tcl)
	$(call check-case,$(call SCAN_SIM_RUN,$(SCAN_DIR)/bad_flop_enable,$(SCAN_DIR)/bad_flop_enable/chains.f),$(SCAN_DIR)/bad_flop_enable/shift.log,^FAIL  chain)
	$(call scan-netlist,$(SCAN_DIR)/bad_gate_enable,$(CURDIR)/tests/cases/scan_bad_gate_enable.tcl)
	$(call check-case,$(call SCAN_SIM_RUN,$(SCAN_DIR)/bad_gate_enable,$(SCAN_DIR)/bad_gate_enable/chains.f),$(SCAN_DIR)/bad_gate_enable/shift.log,^FAIL  chain)
