# The block against release 2.0, cycle for cycle, on every bench run of release 2.0. The walker walks a dropped
# list one descriptor a cycle since release 3.1, which moves every later output of a run with a dropped list,
# so release 2.0 is compared with this checkout's walker in place of its own. Every other unit is compared.

LOCKSTEP_DIR := build/lockstep
LOCKSTEP_TREE = $(call release_tree,2.0)
LOCKSTEP_OLD_RTL := $(LOCKSTEP_DIR)/rtl_2_0
LOCKSTEP_START := $(LOCKSTEP_DIR)/lockstep_start_state.sv
LOCKSTEP_RUNS := $(LOCKSTEP_DIR)/runs
LOCKSTEP_CASES := $(LOCKSTEP_DIR)/cases
LOCKSTEP_BENCH = $(addprefix tb/,fhs_tb_pkg.sv fhs_ref_model.sv fhs_tb_iq.sv schio_fhs_tb.sv fhs_tb_pops.sv)
LOCKSTEP_OWN := fhs_walker.sv
LOCKSTEP_STATE := copy
LOCKSTEP_RUN_NUMBERS :=
LOCKSTEP_NO_DROPS :=

# Sources of a run: $(1) the block's RTL files, $(2) the start-state copy
lockstep_sources = $(1) $$(cat $(LOCKSTEP_DIR)/rtl_2_0.f) $(LOCKSTEP_BENCH) checks/lockstep_tb.sv $(2)

.PHONY: lockstep-src lockstep lockstep-cases lockstep-walker lockstep-walker-cases

# Release 2.0's RTL, from its rebuilt tree, with every module and package renamed r20_ and the files of
# LOCKSTEP_OWN taken from this checkout. The copy must name no module of the block, which it would otherwise
# take in place of its own. Both releases share the memory and cell models of models/, so these must be the
# ones that release 2.0 holds.
lockstep-src:
	$(MAKE) --no-print-directory release-tree-2.0
	@diff -r -q models $(LOCKSTEP_TREE)/models \
	  || { echo "FAIL  the memory and cell models differ from those of release 2.0"; exit 1; }
	rm -rf $(LOCKSTEP_OLD_RTL)
	mkdir -p $(LOCKSTEP_OLD_RTL)
	@source=$(LOCKSTEP_TREE)/rtl; \
	  names=$$(sed -n -E 's/^\s*(module|package|interface)\s+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $$source/*.sv | sort -u); \
	  [ -n "$$names" ] || { echo "FAIL  no RTL of release 2.0 in $$source"; exit 1; }; \
	  script=$$(for name in $$names; do printf 's/\\<%s\\>/r20_%s/g;' $$name $$name; done); \
	  for own in $(LOCKSTEP_OWN); do \
	    test -f $$source/$$own && test -f rtl/$$own || { echo "FAIL  $$own is not in both releases"; exit 1; }; \
	  done; \
	  for file in $$source/*.sv; do \
	    name=$$(basename $$file); from=$$file; \
	    case " $(LOCKSTEP_OWN) " in *" $$name "*) from=rtl/$$name;; esac; \
	    sed "$$script" $$from > $(LOCKSTEP_OLD_RTL)/r20_$$name; \
	  done; \
	  { grep -l -E '^\s*package\s' $(LOCKSTEP_OLD_RTL)/*.sv; grep -L -E '^\s*package\s' $(LOCKSTEP_OLD_RTL)/*.sv; } \
	    > $(LOCKSTEP_DIR)/rtl_2_0.f; \
	  grep -q -E '^module r20_schio_fhs\b' $(LOCKSTEP_OLD_RTL)/*.sv \
	    || { echo "FAIL  the renamed copy has no module r20_schio_fhs"; exit 1; }; \
	  for name in $$(sed -n -E 's/^\s*(module|package|interface)\s+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $(RTL_FILES)); do \
	    ! grep -q -w $$name $(LOCKSTEP_OLD_RTL)/*.sv \
	      || { echo "FAIL  the renamed copy of release 2.0 still names $$name of the block"; exit 1; }; \
	  done; \
	  echo "INFO  release 2.0: $$(wc -l < $(LOCKSTEP_DIR)/rtl_2_0.f) files, $$(echo $$names | wc -w) modules and packages renamed r20_$(if $(LOCKSTEP_OWN),$(comma) $(LOCKSTEP_OWN) from this checkout)"
	rm -rf $(LOCKSTEP_DIR)/stub
	mkdir -p $(LOCKSTEP_DIR)/stub
	python3 checks/lockstep_state.py --out $(LOCKSTEP_DIR)/stub/lockstep_start_state.sv
ifeq ($(LOCKSTEP_STATE),)
	cp $(LOCKSTEP_DIR)/stub/lockstep_start_state.sv $(LOCKSTEP_START)
else
	@$(call lockstep_hierarchy,$(call lockstep_sources,$(RTL_FILES),$(LOCKSTEP_DIR)/stub/lockstep_start_state.sv),$(LOCKSTEP_DIR)/hierarchy.vcd) \
	  > $(LOCKSTEP_DIR)/hierarchy.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^LOCKSTEP NOTE hierarchy dumped" $(LOCKSTEP_DIR)/hierarchy.log; then \
	    grep -m 10 -i "error" $(LOCKSTEP_DIR)/hierarchy.log; \
	    echo "FAIL  the lockstep testbench did not elaborate (status $$status, $(LOCKSTEP_DIR)/hierarchy.log)"; exit 1; \
	  fi
	python3 checks/lockstep_state.py --vcd $(LOCKSTEP_DIR)/hierarchy.vcd --out $(LOCKSTEP_START)
endif

# Every run of release 2.0's design.json, with the block and release 2.0 on the same inputs. The runs that
# later releases add put cfg resets at pops, where the two differ by design, or walk dropped lists. A run passes only with
# exit status 0, the bench's BENCH PASS and the comparison's LOCKSTEP PASS, so a compile error, a crash
# or the time-out fails it.
lockstep: lockstep-src
	rm -rf $(LOCKSTEP_RUNS)
	mkdir -p $(LOCKSTEP_RUNS)
	python3 -c "import json; print('\n'.join(json.load(open('$(LOCKSTEP_TREE)/design.json'))['bench']['plusargs']))" \
	  > $(LOCKSTEP_RUNS)/runs.txt
	@test -s $(LOCKSTEP_RUNS)/runs.txt || { echo "FAIL  the design.json of release 2.0 lists no bench runs"; exit 1; }
	@status=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(LOCKSTEP_RUNS)/run$$run.log; \
	  if [ -n "$(LOCKSTEP_RUN_NUMBERS)" ] && ! echo " $(LOCKSTEP_RUN_NUMBERS) " | grep -q " $$run "; then continue; fi; \
	  if [ -z "$(LOCKSTEP_STATE)" ] && echo "$$args" | grep -q "+start=random"; then \
	    echo "FAIL  run $$run, $$args: a random start needs the state copy"; status=1; continue; fi; \
	  start=$$(date +%s.%N); \
	  $(call lockstep_sim,$(call lockstep_sources,$(RTL_FILES),$(LOCKSTEP_START)),$$args) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.0f", $$2 - $$1 }'); \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^LOCKSTEP PASS" $$log \
	     && ! grep -q -E "LOCKSTEP (MISMATCH|FAIL)" $$log \
	     && { [ -z "$(LOCKSTEP_NO_DROPS)" ] || grep -q "dropped list walks: none judged" $$log; }; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  run $$run, $$args ($$seconds s, status $$code)"; \
	  grep -h -E "^LOCKSTEP (PASS|FAIL)|^LOCKSTEP NOTE (start state|differs)|dropped list walks: " $$log \
	    | sed -E 's/^\[[^]]*\] //; s/^/      /'; \
	  grep -h -m 5 -E "LOCKSTEP MISMATCH|ERROR|error:" $$log | sed 's/^/      /'; \
	done < $(LOCKSTEP_RUNS)/runs.txt; \
	exit $$status

# A planted difference: each patch in tests/cases edits the block's RTL in a copy, and its run must fail
# with the comparison's own message, which a run that cannot start never prints
# $(1) patch name, $(2) run
define lockstep-case
	rm -rf $(LOCKSTEP_CASES)/$(1)
	mkdir -p $(LOCKSTEP_CASES)/$(1)
	cp -r rtl $(LOCKSTEP_CASES)/$(1)/
	patch -d $(LOCKSTEP_CASES)/$(1) -p1 -s < tests/cases/$(1).patch
	@$(call lockstep_sim,$(call lockstep_sources,$(addprefix $(LOCKSTEP_CASES)/$(1)/,$(RTL_FILES)),$(LOCKSTEP_START)),$(2)) \
	  > $(LOCKSTEP_CASES)/$(1)/run.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "^LOCKSTEP PASS" $(LOCKSTEP_CASES)/$(1)/run.log; then \
	    echo "$(1): passed, but must fail"; exit 1; fi; \
	  grep -m 1 "LOCKSTEP MISMATCH" $(LOCKSTEP_CASES)/$(1)/run.log \
	    || { echo "$(1): no mismatch reported (status $$code)"; tail -n 5 $(LOCKSTEP_CASES)/$(1)/run.log; exit 1; }; \
	  echo "$(1): rejected as it must be (status $$code)"
endef

lockstep-cases: lockstep-src
	$(call lockstep-case,lockstep_counter_high_word,+test=drop_storm +seed=9 +next=counter_updates +next_seed=12)
	$(call lockstep-case,lockstep_rdata_after_response,+test=drop_storm +seed=9 +next=counter_updates +next_seed=12)

# Release 2.0 with its own walker, in the runs of its design.json that start from reset and drop no list.
# There the walker only walks sent lists, as release 2.0's does, so the two releases must agree at every edge
# with nothing taken from this checkout. Each run must also end with the bench's note that no dropped list was
# walked, so that a run that drops one fails rather than passing by chance. These runs copy no start state.
LOCKSTEP_WALKER_RUNS := 1 3 8 12
LOCKSTEP_WALKER = $(MAKE) --no-print-directory lockstep LOCKSTEP_DIR=$(LOCKSTEP_DIR)/walker LOCKSTEP_OWN= LOCKSTEP_STATE= \
  LOCKSTEP_NO_DROPS=1

lockstep-walker:
	$(LOCKSTEP_WALKER) LOCKSTEP_RUN_NUMBERS="$(LOCKSTEP_WALKER_RUNS)"

# Run 10 drops lists from its first microseconds, and with release 2.0's walker the outputs must part
lockstep-walker-cases:
	@if $(LOCKSTEP_WALKER) LOCKSTEP_RUN_NUMBERS=10 > $(LOCKSTEP_DIR)/walker_case.log 2>&1; then \
	  echo "FAIL  run 10 with release 2.0's walker passed, but must fail"; exit 1; fi
	@grep -m 1 "LOCKSTEP MISMATCH" $(LOCKSTEP_DIR)/walker_case.log \
	  || { echo "FAIL  run 10 with release 2.0's walker failed for another reason"; tail -n 5 $(LOCKSTEP_DIR)/walker_case.log; exit 1; }
	@echo "PASS  run 10 with release 2.0's walker is rejected"
