# Lockstep runs in Poppy

# One run of checks/lockstep_tb.sv: $(1) the sources, $(2) the run's plusargs. A run with +start=random
# puts both releases in Poppy's two-state mode with the seed of the run's +verilator+seed+N, as bench.mk
# does for the block alone. Poppy draws each start value from the register's path, so the two releases
# still start apart until the testbench copies the state across.
LOCKSTEP_TIMEOUT ?= 600

lockstep_sim = timeout $(LOCKSTEP_TIMEOUT) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps \
  $(1) $(wildcard models/*.v) --top lockstep_tb \
  $$(echo "$(2)" | sed -n 's/.*+start=random.*+verilator+seed+\([0-9]*\).*/--two-state=random:\1 --two-state-module schio_fhs --two-state-module r20_schio_fhs/p') \
  $(2) +period_ns=$(BENCH_PERIOD_NS)

# The elaborated hierarchy as the header of a VCD dump, $(2), with every word of the memories. The run
# ends at time 0.
lockstep_hierarchy = timeout $(LOCKSTEP_TIMEOUT) poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps \
  $(1) $(wildcard models/*.v) --top lockstep_tb +lockstep_hierarchy -vcd $(2) +vcd_arrays
