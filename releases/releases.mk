# Earlier releases, rebuilt from this checkout's files
#
# Each release is this checkout copied to build/releases/RELEASE/tree, with releases/RELEASE.patch and
# tools/release_RELEASE.patch applied
# and every file checked against releases/RELEASE.md5 (releases/write_patches.sh writes both from git).
# The copy then runs its own targets. A file whose content stays the same keeps its date, so that the
# copy's flow redoes only what changed.
RELEASE_DIR := build/releases
RELEASES := 1.0 1.1 2.0 2.1 3.0

# Final DEF of each release, as its release record gives it (runs/r25_release_1_0.rst,
# runs/r29_release_1_1.rst, runs/r34_release_2_0.rst, runs/r36_release_2_1.rst and runs/r44_release_3_0.rst)
RELEASE_DEF_1.0 := build/pnr/results/asap7/schio_fhs/base/6_final.def
RELEASE_DEF_MD5_1.0 := 40aaef7d0e2c966969ab813cb26741aa
RELEASE_DEF_1.1 := build/pnr/results/asap7/schio_fhs/eco_1_1/6_final.def
RELEASE_DEF_MD5_1.1 := f01bb2f2be437d38f9c673f738858b77
RELEASE_DEF_2.0 := build/pnr/results/asap7/schio_fhs/base/6_final.def
RELEASE_DEF_MD5_2.0 := 4099fd5fd24627de561a80bd10fc0f66
RELEASE_DEF_2.1 := build/pnr/results/asap7/schio_fhs/eco_2_1/6_final.def
RELEASE_DEF_MD5_2.1 := eed9023aae45ff911da6ffe186e17e92
RELEASE_DEF_3.0 := build/pnr/results/asap7/schio_fhs/base/6_final.def
RELEASE_DEF_MD5_3.0 := 5e3edde05e83779082458bee858c84f2

# Threads of the layout, synthesis and slack runs in the copies, fixed so that a rebuild repeats. On 4
# threads the copies gave the DEFs of 2.1, 2.0, 1.1 and its 1.0 start that the releases made on 8.
RELEASE_THREADS := 4
RELEASE_FLOW_THREADS := NUM_CORES=$(RELEASE_THREADS) SYNTH_THREADS=$(RELEASE_THREADS)

release_tree = $(RELEASE_DIR)/$(1)/tree

# Tracked files where git can list them, else every file of the checkout but the build folder
release_files = { git ls-files 2>/dev/null || find . -path ./build -prune -o -path ./.git -prune -o -type f -print \
  | sed 's|^\./||'; }

.PHONY: $(addprefix release-tree-,$(RELEASES))

$(addprefix release-tree-,$(RELEASES)): release-tree-%:
	@rm -rf $(RELEASE_DIR)/$*/stage
	@mkdir -p $(RELEASE_DIR)/$*/stage $(call release_tree,$*)
	@$(release_files) | grep -v -E '^(releases/|\.ci/|README\.md$$|runs/.*\.(rst|txt)$$|doc/[^/]*\.png$$|tools/release_.*\.patch$$)' \
	  | rsync -a --files-from=- ./ $(RELEASE_DIR)/$*/stage/
	@for patch in releases/$*.patch tools/release_$*.patch; do \
	  patch -d $(RELEASE_DIR)/$*/stage -p1 -s --no-backup-if-mismatch < $$patch \
	    || { echo "FAIL  $$patch does not apply to this checkout"; exit 1; }; \
	done
	@cd $(RELEASE_DIR)/$*/stage && find . -type f | sed 's|^\./||' | sort > ../files.txt
	@grep -v '^#' releases/$*.md5 | cut -c35- | sort | cmp -s - $(RELEASE_DIR)/$*/files.txt \
	  || { echo "FAIL  the patched copy does not hold the files of release $*:"; \
	       grep -v '^#' releases/$*.md5 | cut -c35- | sort | diff - $(RELEASE_DIR)/$*/files.txt | head -n 10; exit 1; }
	@cd $(RELEASE_DIR)/$*/stage && grep -v '^#' $(CURDIR)/releases/$*.md5 | md5sum -c --quiet \
	  || { echo "FAIL  the patched copy differs from release $*"; exit 1; }
	@rsync -r --checksum --delete --exclude /build $(RELEASE_DIR)/$*/stage/ $(call release_tree,$*)/
	@rm -rf $(RELEASE_DIR)/$*/stage
	@echo "PASS  $(call release_tree,$*) holds the files of release $* ($$(wc -l < $(RELEASE_DIR)/$*/files.txt) files)"

# The layout of each release to GDS, by its own targets, and its final DEF against the released one
.PHONY: $(addprefix gds-,$(RELEASES))

gds-1.0: release-tree-1.0
	$(MAKE) -C $(call release_tree,1.0) gds $(RELEASE_FLOW_THREADS)
	@$(call release-def-check,1.0)

gds-1.1: release-tree-1.1
	$(MAKE) -C $(call release_tree,1.1) gds-1.1 eco-start-check $(RELEASE_FLOW_THREADS)
	@$(call release-def-check,1.1)

gds-2.0: release-tree-2.0
	$(MAKE) -C $(call release_tree,2.0) gds $(RELEASE_FLOW_THREADS)
	@$(call release-def-check,2.0)

# Release 2.1 is an ECO on the 2.0 layout, which its copy finds where its own gds-2.0 would build it. Its
# own release targets can't run in the copy, so the link names this checkout's 2.0 copy.
gds-2.1: release-tree-2.1 gds-2.0
	mkdir -p $(call release_tree,2.1)/$(RELEASE_DIR)
	ln -sfn $(CURDIR)/$(RELEASE_DIR)/2.0 $(call release_tree,2.1)/$(RELEASE_DIR)/2.0
	$(MAKE) -C $(call release_tree,2.1) synth eco-gds $(RELEASE_FLOW_THREADS)
	@$(call release-def-check,2.1)

gds-3.0: release-tree-3.0
	$(MAKE) -C $(call release_tree,3.0) gds $(RELEASE_FLOW_THREADS)
	@$(call release-def-check,3.0)

define release-def-check
	echo "$(RELEASE_DEF_MD5_$(1))  $(RELEASE_DEF_$(1))" | (cd $(call release_tree,$(1)) && md5sum -c --status) \
	  || { echo "FAIL  release $(1): the rebuilt DEF is not the released one"; exit 1; }; \
	echo "PASS  release $(1): the rebuilt DEF is the released one ($(RELEASE_DEF_MD5_$(1)))"
endef

# Quick checks of each release's RTL and bench, by sign-off with its own configuration. The 2.0
# configuration judges frozen against 1.1's rebuilt DEF, 2.1's against 2.0's and 3.0's against 2.1's, which
# these groups don't read.
RELEASE_CONFIG_1.0 := signoff/schio_fhs.toml
RELEASE_CONFIG_1.1 := signoff/schio_fhs_1_1.toml
RELEASE_CONFIG_2.0 := signoff/schio_fhs.toml
RELEASE_CONFIG_2.1 := signoff/schio_fhs.toml
RELEASE_CONFIG_3.0 := signoff/schio_fhs.toml

# The copy's target that patches the testbench into build/src, where the release has one
RELEASE_BENCH_1.1 := eco-src
RELEASE_BENCH_2.0 := bench-src

# Sign-off jobs of the quick checks, as in make ci
RELEASE_CI_JOBS ?= 8

.PHONY: $(addprefix ci-,$(RELEASES))

ci-1.0: release-tree-1.0
	cd $(call release_tree,1.0) && signoff run $(RELEASE_CONFIG_1.0) -j $(RELEASE_CI_JOBS) --only design,bench --out build/ci/signoff

ci-1.1: release-tree-1.1
	$(MAKE) -C $(call release_tree,1.1) $(RELEASE_BENCH_1.1)
	cd $(call release_tree,1.1) && signoff run $(RELEASE_CONFIG_1.1) -j $(RELEASE_CI_JOBS) --only design,bench \
	  --out build/ci/signoff_1_1

ci-2.0: release-tree-2.0
	$(MAKE) -C $(call release_tree,2.0) $(RELEASE_BENCH_2.0)
	cd $(call release_tree,2.0) && signoff run $(RELEASE_CONFIG_2.0) -j $(RELEASE_CI_JOBS) --only design,bench \
	  --out build/ci/signoff_2_0

ci-2.1: release-tree-2.1
	cd $(call release_tree,2.1) && signoff run $(RELEASE_CONFIG_2.1) -j $(RELEASE_CI_JOBS) --only design,bench \
	  --out build/ci/signoff_2_1

ci-3.0: release-tree-3.0
	cd $(call release_tree,3.0) && signoff run $(RELEASE_CONFIG_3.0) -j $(RELEASE_CI_JOBS) --only design,bench \
	  --out build/ci/signoff_3_0

# Hand-off timing models of a release, written in its copy from the parasitics and report of a sign-off
# timing run of its own layout, and the tables of each model counted by comparing it with itself. The
# 1.1 copy keeps its hand-off work apart from the 1.0 layout's. The layout of 1.1 and 2.1 is their ECO's.
RELEASE_HANDOFFS := 1.1 2.0 2.1 3.0

# Releases 1.1, 2.0 and 2.1 wrote views at SS and FF only, 3.0 at TT as well
RELEASE_HANDOFF_SETS := func_ss func_ff shift_ss shift_ff
RELEASE_HANDOFF_SETS_3.0 := func_ss func_tt func_ff shift_ss shift_tt shift_ff
release_handoff_sets = $(or $(RELEASE_HANDOFF_SETS_$(1)),$(RELEASE_HANDOFF_SETS))
RELEASE_WORK_1.1 := build/eco/handoff_work
RELEASE_WORK_2.0 := build/handoff_work_2_0
RELEASE_WORK_2.1 := build/handoff_work_2_1
RELEASE_WORK_3.0 := build/handoff_work_3_0

release_signoff = build/signoff/schio_fhs-$(1)
release_handoff = build/handoff_$(subst .,_,$(1))

.PHONY: $(addprefix handoff-,$(RELEASE_HANDOFFS))

$(addprefix handoff-,$(RELEASE_HANDOFFS)): handoff-%: gds-%
	$(if $(RELEASE_BENCH_$*),$(MAKE) -C $(call release_tree,$*) $(RELEASE_BENCH_$*))
	cd $(call release_tree,$*) && signoff run $(RELEASE_CONFIG_$*) -j $(RELEASE_THREADS) --only slack \
	  --out $(call release_signoff,$*) > $(CURDIR)/$(RELEASE_DIR)/$*/slack.log 2>&1; tail -n 1 $(CURDIR)/$(RELEASE_DIR)/$*/slack.log
	test -s $(call release_tree,$*)/$(call release_signoff,$*)/parasitics/SS.spef
	$(MAKE) -C $(call release_tree,$*) --no-print-directory \
	  $(foreach set,$(call release_handoff_sets,$*),$(call release_handoff,$*)/schio_fhs_$(set).lib) \
	  HANDOFF_LAYOUT=$(RELEASE_DEF_$*:%/6_final.def=%) HANDOFF_SIGNOFF=$(call release_signoff,$*) \
	  HANDOFF_DIR=$(call release_handoff,$*) HANDOFF_WORK=$(RELEASE_WORK_$*)
	@for set in $(call release_handoff_sets,$*); do \
	  model=$(call release_tree,$*)/$(call release_handoff,$*)/schio_fhs_$$set.lib; \
	  python3 flow/handoff_model_diff.py $$model $$model $(MODEL_THRESHOLD_PS) > $(RELEASE_DIR)/$*/tables_$$set.txt || exit 1; \
	  echo "$* $$set: $$(head -n 1 $(RELEASE_DIR)/$*/tables_$$set.txt)"; \
	done

# Timing models of this hand-off against those of release 3.0, table by table, for the integration notes.
# model-changes-1.1, model-changes-2.0 and model-changes-2.1 compare them with those releases' instead.
MODEL_CHANGES := $(HANDOFF_DIR)/model_changes
MODEL_THRESHOLD_PS := 1.0
MODEL_RELEASE := 3.0

.PHONY: model-changes $(addprefix model-changes-,$(RELEASE_HANDOFFS)) model-changes-cases

model-changes: model-changes-$(MODEL_RELEASE)

model-changes-1.1: MODEL_CHANGES := $(HANDOFF_DIR)/model_changes_1_1
model-changes-2.0: MODEL_CHANGES := $(HANDOFF_DIR)/model_changes_2_0
model-changes-2.1: MODEL_CHANGES := $(HANDOFF_DIR)/model_changes_2_1

$(addprefix model-changes-,$(RELEASE_HANDOFFS)): model-changes-%: handoff-%
	$(MAKE) --no-print-directory $(foreach set,$(HANDOFF_SETS),$(HANDOFF_DIR)/schio_fhs_$(set).lib)
	mkdir -p $(MODEL_CHANGES)
	@for set in $(call release_handoff_sets,$*); do \
	  python3 flow/handoff_model_diff.py $(call release_tree,$*)/$(call release_handoff,$*)/schio_fhs_$$set.lib \
	    $(HANDOFF_DIR)/schio_fhs_$$set.lib $(MODEL_THRESHOLD_PS) > $(MODEL_CHANGES)/$$set.txt || exit 1; \
	  echo "$$set: $$(head -n 1 $(MODEL_CHANGES)/$$set.txt)"; \
	done
	@$(if $(filter-out $(call release_handoff_sets,$*),$(HANDOFF_SETS)),echo "$(filter-out $(call release_handoff_sets,$*),$(HANDOFF_SETS)): new$(comma) release $* has no such view to compare with")

# Bad inputs of the model comparison: a move of the first of two timing groups must be reported,
# and a table outside any pin must stop it
MODEL_CASES := build/model_cases

model-changes-cases:
	rm -rf $(MODEL_CASES)
	mkdir -p $(MODEL_CASES)
	sed -f tests/cases/model_diff_first_group.sed tests/cases/model_diff_base.lib > $(MODEL_CASES)/first_group.lib
	sed -f tests/cases/model_diff_table_outside_pin.sed tests/cases/model_diff_base.lib > $(MODEL_CASES)/outside_pin.lib
	@python3 flow/handoff_model_diff.py tests/cases/model_diff_base.lib tests/cases/model_diff_base.lib 1.0 \
	  > $(MODEL_CASES)/same.txt || { echo "FAIL  a model against itself did not compare"; exit 1; }
	@grep -q '^INFO  arcs: 2 old, 2 new, 0 gone, 0 added, 0 moved' $(MODEL_CASES)/same.txt \
	  || { echo "FAIL  a model against itself: $$(head -n 1 $(MODEL_CASES)/same.txt)"; exit 1; }
	@python3 flow/handoff_model_diff.py tests/cases/model_diff_base.lib $(MODEL_CASES)/first_group.lib 1.0 \
	  > $(MODEL_CASES)/first_group.txt || { echo "FAIL  model_diff_first_group.sed did not compare"; exit 1; }
	@test "$$(grep -c '^moved' $(MODEL_CASES)/first_group.txt)" -eq 1 \
	  && grep -q "^moved	q	clk	rising_edge	1'b1	1	cell_rise	400.0	450.0	+50.0	440.0	490.0	+50.0$$" $(MODEL_CASES)/first_group.txt \
	  || { echo "FAIL  model_diff_first_group.sed: the first group's move is not reported alone"; cat $(MODEL_CASES)/first_group.txt; exit 1; }
	@echo "PASS  model_diff_first_group.sed: the first group's +50 ps is reported"
	@if python3 flow/handoff_model_diff.py tests/cases/model_diff_base.lib $(MODEL_CASES)/outside_pin.lib 1.0 \
	  > $(MODEL_CASES)/outside_pin.txt 2>&1; then echo "FAIL  model_diff_table_outside_pin.sed was compared"; exit 1; fi
	@grep -q 'a table outside any pin' $(MODEL_CASES)/outside_pin.txt \
	  || { echo "FAIL  model_diff_table_outside_pin.sed stopped for another reason"; cat $(MODEL_CASES)/outside_pin.txt; exit 1; }
	@echo "PASS  model_diff_table_outside_pin.sed: rejected as it must be"
