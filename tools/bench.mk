# Testbench runs in Poppy

# The runs take the RTL and the bench with tb/fhs_tb_pops.sv as the top, which reads the
# pops inside the design. The reference model then knows each list's frame size exactly, and the
# bench times every list from its pop to its first beat. Sign-off's runs leave that file out.
# +start=random takes its random start state from Poppy's two-state mode, seeded as the run's
# +verilator+seed+N. A run passes only with exit status 0 and the bench's own BENCH PASS, so a
# crash, a compile error or the time-out fails it.
BENCH_RUN ?= +test=workload
BENCH_PERIOD_NS := 1.241212
BENCH_TIMEOUT ?= 600
BENCH_FILES = $(addprefix tb/,fhs_tb_pkg.sv fhs_ref_model.sv fhs_tb_iq.sv schio_fhs_tb.sv fhs_tb_pops.sv)
BENCH_LOG = $(BENCH_DIR)/bench_run.log
BENCH_RUNS = $(BENCH_DIR)/bench_runs

bench_sim = timeout $(BENCH_TIMEOUT) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps \
  $(RTL_FILES) $(BENCH_FILES) $(wildcard models/*.v) --top fhs_tb_pops \
  $$(echo "$(1)" | sed -n 's/.*+start=random.*+verilator+seed+\([0-9]*\).*/--two-state=random:\1 --two-state-module schio_fhs/p') \
  $(1) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: bench-run bench-check

# One run, for a planted fault that must fail with a message of its own
bench-run:
	mkdir -p $(BENCH_DIR)
	$(call bench_sim,$(BENCH_RUN)) > $(BENCH_LOG) 2>&1; status=$$?; \
	  grep -m 5 -E "ERROR|^BENCH (PASS|FAIL)" $(BENCH_LOG); \
	  grep -q "^BENCH PASS" $(BENCH_LOG) && [ $$status -eq 0 ]

# Every run of design.json, one after the other, with the pop-to-first-beat and frame size
# change figures of each
bench-check:
	rm -rf $(BENCH_RUNS)
	mkdir -p $(BENCH_RUNS)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	  > $(BENCH_RUNS)/runs.txt
	@status=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(BENCH_RUNS)/run$$run.log; \
	  $(call bench_sim,$$args) > $$log 2>&1; code=$$?; \
	  if grep -q "^BENCH PASS" $$log && [ $$code -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  $$args"; \
	  grep -h -E "pop to first beat: [0-9]+ lists|frame size changes: [0-9]+,|bound set by|around an apply|taken at the edge|dropped list walks: [0-9]+" $$log \
	    | sed 's/^\[[^]]*\] /      /'; \
	  grep -m 3 -E "ERROR|Error" $$log; \
	done < $(BENCH_RUNS)/runs.txt; \
	exit $$status

# Further seeds of single tests, in both ways: Poppy with the pops read, and the bench alone in
# Verilator, built as sign-off builds it and judged from the ports. Each test of BENCH_SEED_TESTS
# runs with +seed=N for every N of BENCH_SEEDS, and the figures of the Poppy runs are summed.
BENCH_SEED_TESTS ?= size_changes size_resets
BENCH_SEEDS ?= $(shell seq 101 130)
BENCH_SEED_RUNS = $(BENCH_DIR)/bench_seeds
BENCH_VERILATED = $(BENCH_SEED_RUNS)/verilator/bench

$(BENCH_VERILATED): $(BENCH_FILES) $(RTL_FILES) $(wildcard models/*.v)
	rm -rf $(@D)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 --Mdir $(@D) \
	  --top-module schio_fhs_tb -o bench $(wildcard models/*.v) $(RTL_FILES) \
	  $(filter-out %/fhs_tb_pops.sv,$(BENCH_FILES)) > $(BENCH_SEED_RUNS)/verilator.log 2>&1 \
	  || (tail -n 20 $(BENCH_SEED_RUNS)/verilator.log; exit 1)

.PHONY: bench-seeds

bench-seeds: $(BENCH_VERILATED)
	rm -f $(BENCH_SEED_RUNS)/*.pops.log $(BENCH_SEED_RUNS)/*.ports.log
	@echo "Poppy with the pops, Verilator from the ports"
	@status=0; \
	for test in $(BENCH_SEED_TESTS); do for seed in $(BENCH_SEEDS); do \
	  args="+test=$$test +seed=$$seed"; \
	  pops=$(BENCH_SEED_RUNS)/$$test.$$seed.pops.log; ports=$(BENCH_SEED_RUNS)/$$test.$$seed.ports.log; \
	  $(call bench_sim,$$args) > $$pops 2>&1; code=$$?; \
	  if grep -q "^BENCH PASS" $$pops && [ $$code -eq 0 ]; then way1=PASS; else way1=FAIL; status=1; fi; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_VERILATED) +verilator+seed+$$seed $$args +period_ns=$(BENCH_PERIOD_NS) > $$ports 2>&1; code=$$?; \
	  if grep -q "^BENCH PASS" $$ports && [ $$code -eq 0 ]; then way2=PASS; else way2=FAIL; status=1; fi; \
	  echo "$$way1 $$way2  $$args"; \
	  grep -h -m 1 "ERROR" $$pops $$ports | sed 's/^/      /'; \
	done; done; \
	for test in $(BENCH_SEED_TESTS); do \
	  echo "$$test, Poppy runs:"; \
	  grep -h -o -E "pop to first beat: [0-9]+ lists measured, worst -?[0-9]+" $(BENCH_SEED_RUNS)/$$test.*.pops.log \
	    | awk '{ lists += $$5; if ($$9 > worst) worst = $$9 } \
	           END { printf "      pop to first beat: %d lists measured, worst %d cycles\n", lists, worst }'; \
	  grep -h -o -E "frame size changes: [0-9]+, [0-9a-z]+" $(BENCH_SEED_RUNS)/$$test.*.pops.log \
	    | awk '{ changes += $$4; judged += $$5 } \
	           END { printf "      frame size changes: %d, %d judged against the bound on the wait\n", changes, judged }'; \
	  grep -h -o -E "bound set by [a-z ]+: [0-9]+, least slack -?[0-9]+" $(BENCH_SEED_RUNS)/$$test.*.pops.log \
	    | sed 's/bound set by \(.*\): \([0-9]*\), least slack \(.*\)/\2 \3 \1/' \
	    | awk '{ by = $$3; for (i = 4; i <= NF; i++) by = by " " $$i; count[by] += $$1; \
	             if (!(by in least) || $$2 < least[by]) least[by] = $$2 } \
	           END { for (by in count) printf "      bound set by %s: %d changes, least slack %d cycles\n", by, count[by], least[by] }'; \
	done; \
	exit $$status

# The bench's checks of the frame size change and of the dropped list counts on bad inputs: each patch in
# tests/cases edits the RTL, is planted in a copy of the sources, and its run with the pops read must fail
# with the message given, which a run that cannot start never prints
BENCH_CASES = $(BENCH_DIR)/bench_cases

bench_case_sim = timeout $(BENCH_TIMEOUT) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps \
  $(addprefix $(BENCH_CASES)/$(1)/src/,$(RTL_FILES)) $(addprefix $(BENCH_CASES)/$(1)/src/,$(BENCH_FILES)) $(wildcard models/*.v) \
  --top fhs_tb_pops $(2) +period_ns=$(BENCH_PERIOD_NS)

# A case: $(1) patch name, $(2) run, $(3) message of the failure
define bench-case
	rm -rf $(BENCH_CASES)/$(1)
	mkdir -p $(BENCH_CASES)/$(1)/src
	cp -r rtl tb $(BENCH_CASES)/$(1)/src/
	patch -d $(BENCH_CASES)/$(1)/src -p1 -s < tests/cases/$(1).patch
	$(call bench_case_sim,$(1),$(2)) > $(BENCH_CASES)/$(1)/run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_CASES)/$(1)/run.log; then echo "$(1): passed, but must fail"; exit 1; fi; \
	  grep -m 1 -E "$(3)" $(BENCH_CASES)/$(1)/run.log || { echo "$(1): no failure of the kind expected"; exit 1; }; \
	  echo "$(1): rejected as it must be"
endef

.PHONY: bench-cases

bench-cases:
	$(call bench-case,size_write_at_apply_lost,+test=size_changes +seed=19,ERROR STATUS PRB_PER_FRAME [0-9]+ with no change pending)
	$(call bench-case,size_claimed_pop_idle,+test=size_changes +seed=19,ERROR STATUS .* change pending low)
	$(call bench-case,size_status_after_response,+test=size_changes +seed=19,ERROR STATUS .* change pending low)
	$(call bench-case,size_cfg_reset_no_hold,+test=size_resets +seed=20,ERROR .* during the cfg reset that took effect)
	$(call bench-case,drop_count_one_per_descriptor,+test=drop_walk +seed=22,ERROR drop report for carrier [0-9]+ of [0-9]+ frames$(comma) expected)

# Memory clock gates of release 2.0 against the memory models. Each case runs on a copy of the RTL and the
# bench with patches of tests/cases applied, and a run passes only with exit status 0 and BENCH PASS.
MEMORY_CASES = $(BENCH_DIR)/memory_cases

# $(1) folder, $(2) patch names
define memory-case-copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	$(foreach patch,$(2),patch -d $(1) -p1 -s < tests/cases/$(patch).patch &&) true
endef

# $(1) folder, $(2) run, $(3) further sources
memory_case_sim = timeout $(BENCH_TIMEOUT) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps \
  $(addprefix $(1)/,$(RTL_FILES)) $(addprefix $(1)/,$(BENCH_FILES)) $(wildcard models/*.v) $(3) \
  --top fhs_tb_pops \
  $$(echo "$(2)" | sed -n 's/.*+start=random.*+verilator+seed+\([0-9]*\).*/--two-state=random:\1 --two-state-module schio_fhs/p') \
  $(2) +period_ns=$(BENCH_PERIOD_NS)

memory_case_passed = grep -q "^BENCH PASS" $(1) && [ $$code -eq 0 ]

$(MEMORY_CASES)/runs.txt: design.json
	mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $@

.PHONY: memory-read-check memory-gating-compare list-collision-check

# Read data that a macro holds for one cycle only: every run must pass, and data valid only in the
# second cycle must fail
memory-read-check: $(MEMORY_CASES)/runs.txt
	$(call memory-case-copy,$(MEMORY_CASES)/one_cycle,memory_read_one_cycle)
	$(call memory-case-copy,$(MEMORY_CASES)/second_cycle,memory_read_second_cycle)
	@status=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(MEMORY_CASES)/one_cycle/run$$run.log; \
	  $(call memory_case_sim,$(MEMORY_CASES)/one_cycle,$$args) > $$log 2>&1; code=$$?; \
	  if $(call memory_case_passed,$$log); then echo "PASS  read data for one cycle: $$args"; \
	  else echo "FAIL  read data for one cycle: $$args"; grep -m 3 -E "ERROR|Error" $$log; status=1; fi; \
	done < $(MEMORY_CASES)/runs.txt; \
	log=$(MEMORY_CASES)/second_cycle/run.log; \
	$(call memory_case_sim,$(MEMORY_CASES)/second_cycle,+test=workload) > $$log 2>&1; code=$$?; \
	if $(call memory_case_passed,$$log) || ! grep -q -E "ERROR" $$log; then \
	  echo "FAIL  read data valid only in the second cycle passed the workload run"; status=1; \
	else echo "PASS  read data valid only in the second cycle rejected: $$(grep -m 1 ERROR $$log)"; fi; \
	if [ $$status -eq 0 ]; then echo "MEMORY READ CHECK PASSED"; else echo "MEMORY READ CHECK FAILED"; fi; \
	exit $$status

# Ports of the gated RTL and of the RTL with release 1.1's memory wrappers, cycle for cycle in every run of
# design.json. A gate that opens a cycle late must change the workload run's ports.
memory-gating-compare: $(MEMORY_CASES)/runs.txt
	$(call memory-case-copy,$(MEMORY_CASES)/gated,)
	$(call memory-case-copy,$(MEMORY_CASES)/ungated,memory_clocks_ungated)
	$(call memory-case-copy,$(MEMORY_CASES)/gate_late,fault_memory_gate_late)
	@status=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); \
	  for way in gated ungated; do \
	    log=$(MEMORY_CASES)/$$way/run$$run.log; \
	    $(call memory_case_sim,$(MEMORY_CASES)/$$way,$$args +trace=$(MEMORY_CASES)/$$way/run$$run.trace,tests/cases/port_trace.sv) \
	      > $$log 2>&1; code=$$?; \
	    if ! $(call memory_case_passed,$$log); then echo "FAIL  $$way run failed: $$args"; grep -m 3 -E "ERROR|Error" $$log; status=1; fi; \
	  done; \
	  lines=$$(wc -l < $(MEMORY_CASES)/gated/run$$run.trace); \
	  if [ $$lines -gt 0 ] && cmp -s $(MEMORY_CASES)/gated/run$$run.trace $(MEMORY_CASES)/ungated/run$$run.trace; then \
	    echo "PASS  ports equal in all $$lines samples: $$args"; \
	  else echo "FAIL  ports differ: $$args"; cmp $(MEMORY_CASES)/gated/run$$run.trace $(MEMORY_CASES)/ungated/run$$run.trace; status=1; fi; \
	done < $(MEMORY_CASES)/runs.txt; \
	log=$(MEMORY_CASES)/gate_late/run.log; \
	$(call memory_case_sim,$(MEMORY_CASES)/gate_late,+test=workload +trace=$(MEMORY_CASES)/gate_late/run1.trace,tests/cases/port_trace.sv) \
	  > $$log 2>&1; \
	if [ -s $(MEMORY_CASES)/gate_late/run1.trace ] && ! cmp -s $(MEMORY_CASES)/gated/run1.trace $(MEMORY_CASES)/gate_late/run1.trace; then \
	  echo "PASS  a gate that opens a cycle late changes the ports: $$(cmp $(MEMORY_CASES)/gated/run1.trace $(MEMORY_CASES)/gate_late/run1.trace)"; \
	else echo "FAIL  a gate that opens a cycle late leaves the ports unchanged"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "MEMORY GATING COMPARE PASSED"; else echo "MEMORY GATING COMPARE FAILED"; fi; \
	exit $$status

# The list-table word read while the other half of it is written at the same edge, with a register file that
# returns noise on such a read. The case must first pass with the project's model. It is not part of any
# suite: the RTL fails it, because it takes the unwritten half of such a read as valid.
list-collision-check:
	$(call memory-case-copy,$(MEMORY_CASES)/halves,list_halves_test)
	$(call memory-case-copy,$(MEMORY_CASES)/collision,list_halves_test list_row_collision)
	@status=0; \
	for way in halves collision; do \
	  log=$(MEMORY_CASES)/$$way/run.log; \
	  $(call memory_case_sim,$(MEMORY_CASES)/$$way,+test=list_halves +seed=1) > $$log 2>&1; code=$$?; \
	  grep -h "^NOTE  reads of a row" $$log; \
	  if $(call memory_case_passed,$$log); then echo "PASS  list_halves, $$way"; \
	  else echo "FAIL  list_halves, $$way"; grep -m 3 -E "ERROR|Error" $$log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "LIST COLLISION CHECK PASSED"; else echo "LIST COLLISION CHECK FAILED"; fi; \
	exit $$status
