# Testbench runs of release 1.1 in Poppy

# The runs take the RTL of the patched copy with tb/fhs_tb_pops.sv as the top, which reads the
# pops inside the design. The reference model then knows each list's frame size exactly, and the
# bench times every list from its pop to its first beat. Sign-off's runs leave that file out.
# +start=random takes its random start state from Poppy's two-state mode, seeded as the run's
# +verilator+seed+N. A run passes only with exit status 0 and the bench's own BENCH PASS, so a
# crash, a compile error or the time-out fails it.
BENCH_RUN ?= +test=workload
BENCH_PERIOD_NS := 1.241212
BENCH_TIMEOUT ?= 600
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/tb/,fhs_tb_pkg.sv fhs_ref_model.sv fhs_tb_iq.sv schio_fhs_tb.sv fhs_tb_pops.sv)
ECO_BENCH_LOG = $(ECO_DIR)/bench_run.log
ECO_BENCH_RUNS = $(ECO_DIR)/bench_runs

eco_bench_sim = timeout $(BENCH_TIMEOUT) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps \
  $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(wildcard models/*.v) --top fhs_tb_pops \
  $$(echo "$(1)" | sed -n 's/.*+start=random.*+verilator+seed+\([0-9]*\).*/--two-state=random:\1 --two-state-module schio_fhs/p') \
  $(1) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: eco-bench-run eco-bench-check

# One run, for a planted fault that must fail with a message of its own
eco-bench-run: eco-src
	$(call eco_bench_sim,$(BENCH_RUN)) > $(ECO_BENCH_LOG) 2>&1; status=$$?; \
	  grep -m 5 -E "ERROR|^BENCH (PASS|FAIL)" $(ECO_BENCH_LOG); \
	  grep -q "^BENCH PASS" $(ECO_BENCH_LOG) && [ $$status -eq 0 ]

# Every run of eco/design.json, one after the other, with the pop-to-first-beat figures of each
eco-bench-check: eco-src
	rm -rf $(ECO_BENCH_RUNS)
	mkdir -p $(ECO_BENCH_RUNS)
	python3 -c "import json; print('\n'.join(json.load(open('eco/design.json'))['bench']['plusargs']))" \
	  > $(ECO_BENCH_RUNS)/runs.txt
	@status=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(ECO_BENCH_RUNS)/run$$run.log; \
	  $(call eco_bench_sim,$$args) > $$log 2>&1; code=$$?; \
	  if grep -q "^BENCH PASS" $$log && [ $$code -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  $$args"; \
	  grep -h -E "pop to first beat: [0-9]+ lists|frame size changes: [0-9]+," $$log | sed 's/^\[[^]]*\] /      /'; \
	  grep -m 3 -E "ERROR|Error" $$log; \
	done < $(ECO_BENCH_RUNS)/runs.txt; \
	exit $$status
