# The project's own checks, in Poppy and OpenROAD

CHECKS_DIR := build/checks
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_RESULTS ?= $(or $(PNR_RESULTS),build/pnr/results/asap7/schio_fhs/base)
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 1200
OPENROAD ?= openroad
CHECKS_OPENROAD = PLATFORM_DIR=$(CHECKS_PLATFORM) timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -threads $(CHECKS_THREADS) -exit
CHECKS_POPPY = timeout $(CHECKS_TIMEOUT) poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps

# Latest layout: the final DEF, else routing, clock tree or placement
CHECKS_DEF ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.def 5_route.def 4_cts.def 3_place.def)))

.PHONY: own-checks own-checks-cases scan-netlist scan-check scan-check-cases reset-check reset-check-netlist reset-check-cases \
  clock-check clock-check-cases skew-paths skew-paths-cases cell-check cell-check-cases skew-schedule skew-schedule-cases \
  pin-skew pin-skew-cases \
  queue-check queue-check-cases cfg-reset-pop-check cfg-reset-pop-check-cases

own-checks: scan-check reset-check reset-check-netlist clock-check skew-paths cell-check skew-schedule pin-skew queue-check \
  cfg-reset-pop-check
own-checks-cases: scan-check-cases reset-check-cases clock-check-cases skew-paths-cases cell-check-cases skew-schedule-cases \
  pin-skew-cases queue-check-cases cfg-reset-pop-check-cases

CHECK_LINES := ^(PASS|FAIL|INFO|NOTE)  |^      [^ ]|^[A-Z ]+ (PASSED|FAILED|WRITTEN)

# The run of a check passes only with exit status 0 and its closing line
# $(1) command, $(2) log, $(3) closing line of a pass
define check-run
	@$(1) > $(2) 2>&1; status=$$?; \
	  grep -E "$(CHECK_LINES)" $(2); \
	  if [ $$status -ne 0 ] || ! grep -q "^$(3)$$" $(2); then \
	    grep -v -E "$(CHECK_LINES)" $(2) | tail -n 5; echo "FAIL  $(2) ended with status $$status"; exit 1; \
	  fi
endef

# A bad input must fail for the reason that it plants, with the check itself able to run
# $(1) command, $(2) log, $(3) and $(4) lines that the failure must print
define check-case
	@$(1) > $(2) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(2): passed, but must fail"; exit 1; fi; \
	  for line in "$(3)" "$(or $(4),$(3))"; do \
	    if ! grep -q -E "$$line" $(2); then echo "$(2): failed without a line '$$line'"; tail -n 10 $(2); exit 1; fi; \
	  done; \
	  echo "$(2): rejected as it must be (status $$status)"; grep -E "$(3)|$(or $(4),$(3))" $(2) | head -n 4
endef

# Cell models
# Poppy runs the kit's own models, which exist for RVT only. The LVT and SLVT cells have the same function, so
# run-time copies under their names stand in for them. The user-defined primitives are guarded by macros and are
# defined once. The models are read as libraries (-v), so that a module of the same name in a source file wins:
# the RTL runs take the project's own models of the wrapped cells, and the netlist runs only its memory models.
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
	ls $(CELL_MODELS)/*.v | sed 's/^/-v /' > $@

MEMORY_MODELS := $(foreach memory,$(MEMORIES),models/$(memory).v)

# Scan shift
# The netlist is written from the latest DEF, which also gives each chain's length and polarity. The reset
# check on the netlist uses the same netlist.
# The shift run with +xinject holds unknown the capture points whose hold the shift constraints cut: 27
# synchronizer first stages (24 Gray bits, the valid flag, and the frame toggle with its valid flag) and the
# functional inputs of the 24 frame_time flops. Every chain must still shift exactly.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_XINJECT_STAGE1 := 27
SCAN_XINJECT_FRAME_TIME := 24
SCAN_NETLIST_RUN = SCAN_DEF=$(CHECKS_DEF) SCAN_NETLIST=$(1)/schio_fhs.v SCAN_CHAINS=$(1)/chains.f SCAN_EDIT=$(2) \
  SCAN_XINJECT=$(1)/xinject.sv SCAN_XINJECT_STAGE1=$(SCAN_XINJECT_STAGE1) SCAN_XINJECT_FRAME_TIME=$(SCAN_XINJECT_FRAME_TIME) \
  $(CHECKS_OPENROAD) checks/scan_chains.tcl
SCAN_SIM_RUN = $(CHECKS_POPPY) -nospecify -f $(CELL_MODELS)/models.f $(MEMORY_MODELS) $(1)/schio_fhs.v $(1)/xinject.sv \
  checks/scan_shift_tb.sv --top scan_shift_tb -f $(2) $(3)

define scan-netlist
	@test -f "$(CHECKS_DEF)" || { echo "FAIL  no layout DEF in $(CHECKS_RESULTS)"; exit 1; }
	@mkdir -p $(1)
	$(call check-run,$(call SCAN_NETLIST_RUN,$(1),$(2)),$(1)/netlist.log,INFO  chain 7: .*)
endef

scan-netlist:
	@echo "Netlist and scan chains of $(CHECKS_DEF)"
	$(call scan-netlist,$(SCAN_DIR),)

scan-check: $(CELL_MODELS)/models.f scan-netlist
	$(call check-run,$(call SCAN_SIM_RUN,$(SCAN_DIR),$(SCAN_DIR)/chains.f),$(SCAN_DIR)/shift.log,SCAN SHIFT PASSED)
	$(call check-run,$(call SCAN_SIM_RUN,$(SCAN_DIR),$(SCAN_DIR)/chains.f,+xinject),$(SCAN_DIR)/shift_xinject.log,SCAN SHIFT PASSED)

# Cases: one scan flop, one clock gate and the counter memory's clock gate, whose scan enable is tied low;
# and one more point held unknown,
# the scan input of an air-domain flop on chain 7
scan-check-cases: $(CELL_MODELS)/models.f
	$(call scan-netlist,$(SCAN_DIR)/bad_flop_enable,$(CURDIR)/tests/cases/scan_bad_flop_enable.tcl)
	$(call check-case,$(call SCAN_SIM_RUN,$(SCAN_DIR)/bad_flop_enable,$(SCAN_DIR)/bad_flop_enable/chains.f),$(SCAN_DIR)/bad_flop_enable/shift.log,^FAIL  chain)
	$(call scan-netlist,$(SCAN_DIR)/bad_gate_enable,$(CURDIR)/tests/cases/scan_bad_gate_enable.tcl)
	$(call check-case,$(call SCAN_SIM_RUN,$(SCAN_DIR)/bad_gate_enable,$(SCAN_DIR)/bad_gate_enable/chains.f),$(SCAN_DIR)/bad_gate_enable/shift.log,^FAIL  chain)
	$(call scan-netlist,$(SCAN_DIR)/bad_memory_gate_enable,$(CURDIR)/tests/cases/scan_bad_memory_gate_enable.tcl)
	$(call check-case,$(call SCAN_SIM_RUN,$(SCAN_DIR)/bad_memory_gate_enable,$(SCAN_DIR)/bad_memory_gate_enable/chains.f),$(SCAN_DIR)/bad_memory_gate_enable/shift.log,^FAIL  memory clock u_counters.u_count_mem clk)
	$(call scan-netlist,$(SCAN_DIR)/xinject_on_chain,$(CURDIR)/tests/cases/scan_xinject_on_chain.tcl)
	$(call check-case,$(call SCAN_SIM_RUN,$(SCAN_DIR)/xinject_on_chain,$(SCAN_DIR)/xinject_on_chain/chains.f,+xinject),$(SCAN_DIR)/xinject_on_chain/shift.log,^FAIL  chain 7)

# Reset from an unknown start, on the RTL and on the layout's netlist
RESET_DIR := $(CHECKS_DIR)/reset
RESET_SIM_RUN = $(CHECKS_POPPY) -nospecify -f $(CELL_MODELS)/models.f $(1) checks/reset_tb.sv --top reset_tb

reset-check: $(CELL_MODELS)/models.f
	@mkdir -p $(RESET_DIR)
	$(call check-run,$(call RESET_SIM_RUN,$(RTL_FILES) $(wildcard models/*.v)),$(RESET_DIR)/rtl.log,RESET CHECK PASSED)

reset-check-netlist: $(CELL_MODELS)/models.f scan-netlist
	@mkdir -p $(RESET_DIR)
	$(call check-run,$(call RESET_SIM_RUN,$(SCAN_DIR)/schio_fhs.v $(MEMORY_MODELS)),$(RESET_DIR)/netlist.log,RESET CHECK PASSED)

# Case: the read response valid flag left out of the cfg reset, in a patched copy of the RTL
RESET_CASE := $(RESET_DIR)/bad_read_valid

reset-check-cases: $(CELL_MODELS)/models.f
	@rm -rf $(RESET_CASE)
	@mkdir -p $(RESET_CASE)
	@cp -r rtl $(RESET_CASE)/rtl
	patch -s -d $(RESET_CASE) -p1 < tests/cases/reset_bad_read_valid.patch
	$(call check-case,$(call RESET_SIM_RUN,$(addprefix $(RESET_CASE)/,$(RTL_FILES)) $(wildcard models/*.v)),$(RESET_CASE)/reset.log,^FAIL  axil_rvalid unknown,RESET CHECK FAILED)

# Descriptor write queue, with intake, list table and store on their own and a walker that reads one bank in
# every cycle
QUEUE_DIR := $(CHECKS_DIR)/queue
QUEUE_UNITS := rtl/fhs_pkg.sv rtl/fhs_clock_gate.sv rtl/fhs_sram_sp.sv rtl/fhs_sram_2p.sv rtl/fhs_intake.sv \
  rtl/fhs_list_table.sv rtl/fhs_desc_store.sv
QUEUE_SIM_RUN = $(CHECKS_POPPY) $(1) $(wildcard models/*.v) checks/store_queue_tb.sv --top store_queue_tb

queue-check:
	@mkdir -p $(QUEUE_DIR)
	$(call check-run,$(call QUEUE_SIM_RUN,$(QUEUE_UNITS)),$(QUEUE_DIR)/queue.log,STORE QUEUE PASSED)

# Case: desc_tready without the queue room term, in a patched copy of the RTL
QUEUE_CASE := $(QUEUE_DIR)/no_queue_room

queue-check-cases:
	@rm -rf $(QUEUE_CASE)
	@mkdir -p $(QUEUE_CASE)
	@cp -r rtl $(QUEUE_CASE)/rtl
	patch -s -d $(QUEUE_CASE) -p1 < tests/cases/fault_intake_no_queue_room.patch
	$(call check-case,$(call QUEUE_SIM_RUN,$(addprefix $(QUEUE_CASE)/,$(QUEUE_UNITS))),$(QUEUE_CASE)/queue.log,^FAIL  write queue: a push found all 16 entries held,STORE QUEUE FAILED)

# A cfg reset that falls at each core cycle around a pop. Releases 1.1 and 2.0 fail it in phase 1 at offsets 4 and 5,
# where a list is popped at the cfg edge at which the reset restarts PRB_PER_FRAME.
POP_RESET_DIR := $(CHECKS_DIR)/cfg_reset_pop
POP_RESET_SIM_RUN = $(CHECKS_POPPY) $(1) $(wildcard models/*.v) checks/cfg_reset_pop_tb.sv --top cfg_reset_pop_tb

cfg-reset-pop-check:
	@mkdir -p $(POP_RESET_DIR)
	$(call check-run,$(call POP_RESET_SIM_RUN,$(RTL_FILES)),$(POP_RESET_DIR)/rtl.log,CFG RESET POP PASSED)

# Case: the mutant with !pop_plan stuck at 1 in the window's list_idle, which must fail in phase 0 as well
POP_RESET_CASE := $(POP_RESET_DIR)/list_idle_without_plan

cfg-reset-pop-check-cases:
	@rm -rf $(POP_RESET_CASE)
	@mkdir -p $(POP_RESET_CASE)
	@cp -r rtl $(POP_RESET_CASE)/rtl
	patch -s -d $(POP_RESET_CASE) -p1 < tests/cases/mutant_list_idle_without_plan.patch
	$(call check-case,$(call POP_RESET_SIM_RUN,$(addprefix $(POP_RESET_CASE)/,$(RTL_FILES))),$(POP_RESET_CASE)/run.log,^FAIL  phase 0 offset,CFG RESET POP FAILED)

# Clock tree at both corners in both modes, one OpenROAD session each, side by side
# ASAP7 has one set of extraction rules, so the final SPEF serves both corners unless a corner's own is given.
CLOCK_DIR := $(CHECKS_DIR)/clock
CLOCK_SCENES := func_SS func_FF shift_SS shift_FF
CLOCK_SPEF_SS ?= $(CHECKS_RESULTS)/6_final.spef
CLOCK_SPEF_FF ?= $(CHECKS_RESULTS)/6_final.spef
CLOCK_RUN = CLOCK_DEF=$(CHECKS_DEF) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF=$(5) \
  CLOCK_RESULTS=$(3).tsv SKEW_PLAN=$(4) PLATFORM_DIR=$(CHECKS_PLATFORM) \
  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -threads 1 -exit checks/clock_tree.tcl

clock-check:
	@test -f "$(CHECKS_DEF)" || { echo "FAIL  no layout DEF in $(CHECKS_RESULTS)"; exit 1; }
	@rm -rf $(CLOCK_DIR)
	@mkdir -p $(CLOCK_DIR)
	@echo "Clock tree of $(CHECKS_DEF)"
	@for scene in $(CLOCK_SCENES); do \
	  mode=$${scene%_*}; corner=$${scene#*_}; \
	  spef=$$([ $$corner = SS ] && echo $(CLOCK_SPEF_SS) || echo $(CLOCK_SPEF_FF)); \
	  ( $(call CLOCK_RUN,$$mode,$$corner,$(CLOCK_DIR)/$$scene,flow/skew_plan.csv,$$spef) > $(CLOCK_DIR)/$$scene.log 2>&1; \
	    echo $$? > $(CLOCK_DIR)/$$scene.status ) & \
	done; \
	wait; \
	failed=0; \
	for scene in $(CLOCK_SCENES); do \
	  grep -E "$(CHECK_LINES)" $(CLOCK_DIR)/$$scene.log; \
	  if [ "$$(cat $(CLOCK_DIR)/$$scene.status)" != 0 ] || ! grep -q "^CLOCK TREE PASSED$$" $(CLOCK_DIR)/$$scene.log; then \
	    echo "FAIL  $(CLOCK_DIR)/$$scene.log ended with status $$(cat $(CLOCK_DIR)/$$scene.status)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Case: a plan whose insert-key row names a register that the design does not have
clock-check-cases:
	@test -f "$(CHECKS_DEF)" || { echo "FAIL  no layout DEF in $(CHECKS_RESULTS)"; exit 1; }
	@mkdir -p $(CLOCK_DIR)/bad_plan
	$(call check-case,$(call CLOCK_RUN,func,SS,$(CLOCK_DIR)/bad_plan/func_SS,tests/cases/clock_bad_plan.csv,$(CLOCK_SPEF_SS)),$(CLOCK_DIR)/bad_plan/func_SS.log,^FAIL  offset insert_key matches 0 clock pins,CLOCK TREE FAILED)

# Setup and hold paths at the offsets' pins, func at SS, in OpenROAD on 4 threads. The offsets are taken from the
# mean flop arrival of the clock check's func_SS results, so it reads the same parasitics and runs after it.
SKEW_PATHS_DIR := $(CHECKS_DIR)/skew_paths
SKEW_PATHS_RUN = PATHS_DEF=$(CHECKS_DEF) PATHS_SPEF=$(CLOCK_SPEF_SS) PATHS_CLOCK=$(CLOCK_DIR)/func_SS.tsv SKEW_PLAN=$(2) \
  PATHS_RESULTS=$(1)/func_SS.tsv $(CHECKS_OPENROAD) checks/skew_paths.tcl

skew-paths:
	@test -f "$(CHECKS_DEF)" || { echo "FAIL  no layout DEF in $(CHECKS_RESULTS)"; exit 1; }
	@rm -rf $(SKEW_PATHS_DIR)
	@mkdir -p $(SKEW_PATHS_DIR)
	@echo "Offset paths of $(CHECKS_DEF)"
	$(call check-run,$(call SKEW_PATHS_RUN,$(SKEW_PATHS_DIR),flow/skew_plan.csv),$(SKEW_PATHS_DIR)/func_SS.log,SKEW PATHS WRITTEN)

# Case: the clock check's bad plan, whose insert-key row names a register that the design does not have
skew-paths-cases:
	@test -f "$(CHECKS_DEF)" || { echo "FAIL  no layout DEF in $(CHECKS_RESULTS)"; exit 1; }
	@mkdir -p $(SKEW_PATHS_DIR)/bad_plan
	$(call check-case,$(call SKEW_PATHS_RUN,$(SKEW_PATHS_DIR)/bad_plan,tests/cases/clock_bad_plan.csv),$(SKEW_PATHS_DIR)/bad_plan/func_SS.log,^FAIL  the check could not run: offset insert_key matches 0 clock pins)

# Hold buffers and threshold flavours
CELL_DIR := $(CHECKS_DIR)/cell_mix
CELL_RUN = CELL_DEF=$(CHECKS_DEF) CELL_RESULTS=$(1)/cell_mix.tsv CELL_EDIT=$(2) $(CHECKS_OPENROAD) checks/cell_mix.tcl

cell-check:
	@test -f "$(CHECKS_DEF)" || { echo "FAIL  no layout DEF in $(CHECKS_RESULTS)"; exit 1; }
	@rm -rf $(CELL_DIR)
	@mkdir -p $(CELL_DIR)
	$(call check-run,$(call CELL_RUN,$(CELL_DIR),),$(CELL_DIR)/cell_mix.log,CELL MIX PASSED)

# Case: two cells in five turned to SLVT, and hold buffers of a tenth of the cell area added
cell-check-cases:
	@test -f "$(CHECKS_DEF)" || { echo "FAIL  no layout DEF in $(CHECKS_RESULTS)"; exit 1; }
	@mkdir -p $(CELL_DIR)/bad_mix
	$(call check-case,$(call CELL_RUN,$(CELL_DIR)/bad_mix,$(CURDIR)/tests/cases/cell_bad_mix.tcl),$(CELL_DIR)/bad_mix/cell_mix.log,^FAIL  hold buffers,^FAIL  SLVT cells)

# Skew schedule, written from the results of the clock tree, offset path and cell checks on the routed layout
SKEW_SCHEDULE ?= doc/skew_schedule.rst
SKEW_RUN = SKEW_PLAN=flow/skew_plan.csv SKEW_DATABASE=$(1) SKEW_CLOCK_SS=$(2) SKEW_CLOCK_FF=$(3) SKEW_CELLS=$(4) \
  SKEW_PATHS=$(6) SKEW_SCHEDULE=$(5) timeout $(CHECKS_TIMEOUT) tclsh checks/skew_schedule.tcl

skew-schedule:
	$(call check-run,$(call SKEW_RUN,$(CHECKS_DEF),$(CLOCK_DIR)/func_SS.tsv,$(CLOCK_DIR)/func_FF.tsv,$(CELL_DIR)/cell_mix.tsv,$(SKEW_SCHEDULE),$(SKEW_PATHS_DIR)/func_SS.tsv),$(CHECKS_DIR)/skew_schedule.log,SKEW SCHEDULE WRITTEN)

# Cases: clock results of a routed layout that lack a figure of one offset, and path results whose figure
# for one offset does not read as a number
skew-schedule-cases:
	@mkdir -p $(CHECKS_DIR)/bad_results $(CHECKS_DIR)/bad_paths
	$(call check-case,$(call SKEW_RUN,6_final.def,tests/cases/skew_bad_results.tsv,tests/cases/skew_bad_results.tsv,tests/cases/skew_bad_results.tsv,$(CHECKS_DIR)/bad_results/skew_schedule.rst,tests/cases/skew_bad_paths.tsv),$(CHECKS_DIR)/bad_results/skew_schedule.log,^FAIL  the schedule could not be written: no figure achieved_ps)
	$(call check-case,$(call SKEW_RUN,6_final.def,tests/cases/skew_bad_paths.tsv,tests/cases/skew_bad_paths.tsv,tests/cases/skew_bad_paths.tsv,$(CHECKS_DIR)/bad_paths/skew_schedule.rst,tests/cases/skew_bad_paths.tsv),$(CHECKS_DIR)/bad_paths/skew_schedule.log,^FAIL  the schedule could not be written: no figure without_ps for launch memories)

# Skew between the core_clk and cfg_clk pins, func at both corners, one OpenROAD session each, side by side.
# It needs the final DEF, which its SPEF was extracted from.
PIN_SKEW_DIR := $(CHECKS_DIR)/pin_skew
PIN_SKEW_CORNERS := SS FF
PIN_SKEW_THREADS := 2
PIN_SKEW_DEF ?= $(CHECKS_RESULTS)/6_final.def
PIN_SKEW_SPEF_SS ?= $(CLOCK_SPEF_SS)
PIN_SKEW_SPEF_FF ?= $(CLOCK_SPEF_FF)
PIN_SKEW_RUN = PIN_SKEW_DEF=$(PIN_SKEW_DEF) PIN_SKEW_CORNER=$(1) PIN_SKEW_SPEF=$(2) PIN_SKEW_RESULTS=$(3).tsv \
  PIN_SKEW_EDIT=$(4) PLATFORM_DIR=$(CHECKS_PLATFORM) \
  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -no_init -threads $(PIN_SKEW_THREADS) -exit checks/pin_skew.tcl

# The block's figure each way is the smaller of the corners'
define pin-skew-summary
awk -F '\t' '$$1 == "skew" { value = ""; for (i = 3; i < NF; i += 2) if ($$i == "at_pins_ps") value = $$(i + 1); \
    if (value == "") { print "FAIL  no at_pins_ps in " FILENAME ": " $$0; exit 1 } \
    count[$$2]++; if (!($$2 in low) || value + 0 < low[$$2]) low[$$2] = value + 0 } \
  END { if (count["later"] != $(words $(PIN_SKEW_CORNERS)) || count["earlier"] != $(words $(PIN_SKEW_CORNERS))) { \
      print "FAIL  a corner gave no skew figure"; exit 1 } \
    printf "INFO  cfg_clk may reach its pin up to %.1f ps later or %.1f ps earlier than core_clk\n", low["later"], low["earlier"] }' $(1)
endef

pin-skew:
	@test -f "$(PIN_SKEW_DEF)" || { echo "FAIL  no final DEF $(PIN_SKEW_DEF)"; exit 1; }
	@rm -rf $(PIN_SKEW_DIR)
	@mkdir -p $(PIN_SKEW_DIR)
	@echo "Pin skew of $(PIN_SKEW_DEF)"
	@start=$$(date +%s); \
	for corner in $(PIN_SKEW_CORNERS); do \
	  spef=$$([ $$corner = SS ] && echo $(PIN_SKEW_SPEF_SS) || echo $(PIN_SKEW_SPEF_FF)); \
	  ( $(call PIN_SKEW_RUN,$$corner,$$spef,$(PIN_SKEW_DIR)/func_$$corner,) > $(PIN_SKEW_DIR)/func_$$corner.log 2>&1; \
	    echo $$? > $(PIN_SKEW_DIR)/func_$$corner.status ) & \
	done; \
	wait; \
	failed=0; \
	for corner in $(PIN_SKEW_CORNERS); do \
	  grep -E "$(CHECK_LINES)" $(PIN_SKEW_DIR)/func_$$corner.log; \
	  if [ "$$(cat $(PIN_SKEW_DIR)/func_$$corner.status)" != 0 ] || ! grep -q "^PIN SKEW PASSED$$" $(PIN_SKEW_DIR)/func_$$corner.log; then \
	    echo "FAIL  $(PIN_SKEW_DIR)/func_$$corner.log ended with status $$(cat $(PIN_SKEW_DIR)/func_$$corner.status)"; failed=1; \
	  fi; \
	done; \
	if [ $$failed = 0 ]; then $(call pin-skew-summary,$(PIN_SKEW_CORNERS:%=$(PIN_SKEW_DIR)/func_%.tsv)) || failed=1; fi; \
	echo "INFO  both corners in $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# Case: cfg_clk declared asynchronous to core_clk, which leaves no path between them to measure
pin-skew-cases:
	@test -f "$(PIN_SKEW_DEF)" || { echo "FAIL  no final DEF $(PIN_SKEW_DEF)"; exit 1; }
	@mkdir -p $(PIN_SKEW_DIR)/async_clocks
	$(call check-case,$(call PIN_SKEW_RUN,SS,$(PIN_SKEW_SPEF_SS),$(PIN_SKEW_DIR)/async_clocks/func_SS,$(CURDIR)/tests/cases/pin_skew_async_clocks.sdc),$(PIN_SKEW_DIR)/async_clocks/func_SS.log,^FAIL  the check could not run: no setup path from core_clk to cfg_clk)
