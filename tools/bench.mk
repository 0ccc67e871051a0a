# Testbench runs of release 1.1 in Poppy

# One run of the patched copy, for a planted fault that must fail with a message of its own. The
# whole log stays in build/eco, and the first errors and the verdict are printed. A run passes only
# with exit status 0 and the bench's own BENCH PASS, so a crash or a time-out fails.
BENCH_RUN ?= +test=workload
BENCH_PERIOD_NS := 1.241212
BENCH_TIMEOUT ?= 600
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/tb/,fhs_tb_pkg.sv fhs_ref_model.sv fhs_tb_iq.sv schio_fhs_tb.sv)
ECO_BENCH_LOG = $(ECO_DIR)/bench_run.log

.PHONY: eco-bench-run
eco-bench-run: eco-src
	timeout $(BENCH_TIMEOUT) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps \
	  $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(wildcard models/*.v) --top schio_fhs_tb \
	  $(BENCH_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_LOG) 2>&1; status=$$?; \
	  grep -m 5 -E "ERROR|^BENCH (PASS|FAIL)" $(ECO_BENCH_LOG); \
	  grep -q "^BENCH PASS" $(ECO_BENCH_LOG) && [ $$status -eq 0 ]
