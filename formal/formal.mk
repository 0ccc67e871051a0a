# Formal proofs of the walker's unreachable branches and of the 2.1 fix, in SymbiYosys

FORMAL_DIR := build/formal
FORMAL_CASES := $(FORMAL_DIR)/cases
FORMAL_TIMEOUT ?= 600
FORMAL_SBY = timeout $(FORMAL_TIMEOUT) sby -f

FORMAL_PROPERTIES := branch_not_covered_walker_88 branch_not_covered_walker_97 branch_not_covered_walker_135 \
  branch_not_covered_walker_223 walker_head_pending_low walker_send_pop_room start_in_reset
FORMAL_COVERS := walker_sends_list walker_reports_drops
FIX_WINDOW_PROPERTIES := window_no_plan_in_hold
FIX_REGS_PROPERTIES := regs_apply_as_2_0 regs_window_rule
FIX_REGS_COVERS := regs_pop_from_idle regs_reset_at_pop

.PHONY: formal formal-cases

# A run passes only with exit status 0, a closing PASS and every named property in its model, so that a
# property lost in elaboration cannot pass unseen
# $(1) folder to run in, $(2) sby file, $(3) task, $(4) run folder, $(5) properties
define formal-run
	@mkdir -p $(FORMAL_DIR)
	@cd $(1) && $(FORMAL_SBY) -d $(4) $(2) $(3) > $(4).log 2>&1; status=$$?; \
	  grep -E "summary: (engine|successful|  )|DONE" $(4).log | sed 's/^SBY *[0-9:]* //'; \
	  grep -E "summary: Elapsed clock" $(4).log | sed 's/^SBY *[0-9:]* //'; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(4).log; then \
	    tail -n 5 $(4).log; echo "FAIL  $(4) ended with status $$status"; exit 1; \
	  fi; \
	  for name in $(5); do \
	    grep -q "$$name" $(4)/model/design_smt2.smt2 || { echo "FAIL  $(4) has no property $$name"; exit 1; }; \
	  done; \
	  echo "PASS  $(4)"
endef

# A bad input must fail with a counterexample from reset (a step number) on the property it plants.
# A time-out, an error or a failed induction step alone does not count.
# $(1) folder to run in, $(2) sby file, $(3) task, $(4) run folder, $(5) property that must fail
define formal-case
	@mkdir -p $(FORMAL_DIR)
	@cd $(1) && $(FORMAL_SBY) -d $(4) $(2) $(3) > $(4).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$(4): passed, but must fail"; exit 1; fi; \
	  if ! grep -q "DONE (FAIL, rc=2)" $(4).log; then echo "$(4): ended with status $$status, not a failed proof"; tail -n 5 $(4).log; exit 1; fi; \
	  if ! grep -q -E "failed assertion .*\.$(5) at .* step [0-9]+$$" $(4).log; then \
	    echo "$(4): failed without a counterexample on $(5)"; grep "failed assertion" $(4).log; exit 1; \
	  fi; \
	  echo "$(4): rejected as it must be (status $$status)"; grep -E "failed assertion .*\.$(5) " $(4).log | sed 's/^SBY *[0-9:]* //'
endef

# Proofs and reach checks
formal:
	$(call formal-run,.,formal/fhs_walker.sby,prove,$(FORMAL_DIR)/walker_prove,$(FORMAL_PROPERTIES))
	$(call formal-run,.,formal/fhs_walker.sby,reach,$(FORMAL_DIR)/walker_reach,$(FORMAL_COVERS))
	$(call formal-run,.,formal/fhs_release.sby,prove,$(FORMAL_DIR)/release_prove,$(FORMAL_PROPERTIES))
	$(call formal-run,.,formal/fhs_release.sby,reach,$(FORMAL_DIR)/release_reach,$(FORMAL_COVERS))
	$(call formal-run,.,formal/fhs_fix.sby,window,$(FORMAL_DIR)/fix_window,$(FIX_WINDOW_PROPERTIES))
	$(call formal-run,.,formal/fhs_fix.sby,regs,$(FORMAL_DIR)/fix_regs,$(FIX_REGS_PROPERTIES))
	$(call formal-run,.,formal/fhs_fix.sby,regs_reach,$(FORMAL_DIR)/fix_regs_reach,$(FIX_REGS_COVERS))

# Bad inputs: the walker proof without its rule, and copies of the RTL with a planted fault
formal-cases:
	$(call formal-case,.,formal/fhs_walker.sby,no_rule,$(FORMAL_DIR)/walker_no_rule,branch_not_covered_walker_88)
	@rm -rf $(FORMAL_CASES)
	$(call formal-case,.,formal/fhs_fix.sby,regs_no_rule,$(FORMAL_DIR)/fix_regs_no_rule,regs_apply_as_2_0)
	@for name in state_code send_without_room plan_in_hold; do \
	  mkdir -p $(FORMAL_CASES)/$$name && cp -r rtl formal $(FORMAL_CASES)/$$name || exit 1; \
	done
	patch -s -d $(FORMAL_CASES)/state_code -p1 < tests/cases/formal_walker_state_code.patch
	$(call formal-case,$(FORMAL_CASES)/state_code,formal/fhs_walker.sby,prove,walker_prove,branch_not_covered_walker_135)
	patch -s -d $(FORMAL_CASES)/send_without_room -p1 < tests/cases/formal_window_send_without_room.patch
	$(call formal-case,$(FORMAL_CASES)/send_without_room,formal/fhs_release.sby,prove,release_prove,walker_send_pop_room)
	patch -s -d $(FORMAL_CASES)/plan_in_hold -p1 < tests/cases/formal_window_plan_in_hold.patch
	$(call formal-case,$(FORMAL_CASES)/plan_in_hold,formal/fhs_fix.sby,window,fix_window,window_no_plan_in_hold)
