# Release 1.1, made as an ECO on the routed layout of release 1.0

# The RTL, bench and proofs of release 1.1 are the 1.0 files with the patches in eco/ applied, in a copy. The copy is
# patched afresh whenever a source or a patch changes, and a file whose content stays the same keeps its date,
# so that synthesis and the ECO are not redone for nothing.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(RTL_FILES) $(wildcard tb/*.sv formal/*) $(ECO_PATCHES)
	rm -rf $(ECO_DIR)/patching
	mkdir -p $(ECO_DIR)/patching $(ECO_SRC)
	cp -r rtl tb formal $(ECO_DIR)/patching/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR)/patching -p1 --no-backup-if-mismatch -s < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	rsync -r --checksum --delete $(ECO_DIR)/patching/rtl $(ECO_DIR)/patching/tb $(ECO_DIR)/patching/formal $(ECO_SRC)/
	rm -rf $(ECO_DIR)/patching
	md5sum $(ECO_PATCHES) > $@

# Proofs of the walker's unreachable branches on the 1.1 RTL, run in the copy. The window's new hold input is
# free in the proof of the release path.
ECO_FORMAL_DIR := proofs

.PHONY: eco-formal

eco-formal: eco-src
	rm -rf $(ECO_SRC)/$(ECO_FORMAL_DIR)
	mkdir -p $(ECO_SRC)/$(ECO_FORMAL_DIR)
	$(call formal-run,$(ECO_SRC),formal/fhs_walker.sby,prove,$(ECO_FORMAL_DIR)/walker_prove,$(FORMAL_PROPERTIES))
	$(call formal-run,$(ECO_SRC),formal/fhs_walker.sby,reach,$(ECO_FORMAL_DIR)/walker_reach,$(FORMAL_COVERS))
	$(call formal-run,$(ECO_SRC),formal/fhs_release.sby,prove,$(ECO_FORMAL_DIR)/release_prove,$(FORMAL_PROPERTIES))
	$(call formal-run,$(ECO_SRC),formal/fhs_release.sby,reach,$(ECO_FORMAL_DIR)/release_reach,$(FORMAL_COVERS))

# Synthesis of the 1.1 RTL with the same script and settings as release 1.0. Its netlist is the 1.1 files.synth.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/schio_fhs.v

.PHONY: eco-synth

eco-synth: eco-src
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)

ECO_NETLIST := $(ECO_SYNTH_NETLIST)

# The layout ECO writes a flow variant of its own beside the 1.0 results. A scan link whose inverters
# come out odd once a register is gone gets this inverter in the netlist that the layout takes on.
ECO_VARIANT := eco_1_1
ECO_SCAN_DIR := $(ECO_DIR)/scan
ECO_SCAN_INVERTER := INVx2_ASAP7_75t_R

# The 1.1 RTL in the order of the 1.0 list, and its sorter depth, for the equivalence target
eco_rtl_files = $(ECO_RTL_FILES)
eco_sort_depth = $$(sed -n 's/^ *parameter int SORT_DEPTH = \([0-9]*\).*/\1/p' $(ECO_SRC)/rtl/schio_fhs.sv)

# The frozen table of the 1.1 sign-off configuration lists the cells that the ECO removed and the registers
# it added. It is written from the ECO's size report, and the check fails when the committed file differs.
ECO_FROZEN := signoff/schio_fhs_1_1.frozen.toml

.PHONY: eco-frozen eco-frozen-check

eco-frozen: eco-layout
	python3 eco/frozen_except.py $(ECO_REPORTS)/6_1_eco_size.rpt $(ECO_FROZEN)

eco-frozen-check: eco-layout
	python3 eco/frozen_except.py $(ECO_REPORTS)/6_1_eco_size.rpt $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN) || { echo "FAIL  $(ECO_FROZEN) is not the last ECO's: run make eco-frozen"; \
	  diff $(ECO_FROZEN) $(ECO_DIR)/frozen.toml | head -n 10; exit 1; }
	@echo "PASS  $(ECO_FROZEN) lists the last ECO's removed cells and new registers"

# The start of the ECO is the 1.0 layout rebuilt from this checkout. Its final DEF must be the released one,
# whose MD5 sum the release record of 1.0 gives.
.PHONY: eco-start-check

eco-start-check: final
	@md5sum -c --status eco/start.md5 || { echo "FAIL  the rebuilt 1.0 DEF is not the released one:"; \
	  md5sum $(PNR_RESULTS)/6_final.def; cat eco/start.md5; exit 1; }
	@echo "PASS  the rebuilt 1.0 DEF is the released one ($$(cut -c1-8 eco/start.md5))"

# Timing models of the 1.1 hand-off against those of 1.0, arc by arc, for the integration notes
ECO_HANDOFF_DIR := build/handoff_1_1
ECO_MODEL_CHANGES := $(ECO_HANDOFF_DIR)/model_changes

.PHONY: eco-model-changes

eco-model-changes:
	$(MAKE) --no-print-directory $(foreach set,$(HANDOFF_SETS),$(HANDOFF_DIR)/schio_fhs_$(set).lib)
	mkdir -p $(ECO_MODEL_CHANGES)
	@for set in $(HANDOFF_SETS); do \
	  python3 flow/handoff_model_diff.py $(HANDOFF_DIR)/schio_fhs_$$set.lib $(ECO_HANDOFF_DIR)/schio_fhs_$$set.lib 1.0 \
	    > $(ECO_MODEL_CHANGES)/$$set.txt || exit 1; \
	  echo "$$set: $$(head -n 1 $(ECO_MODEL_CHANGES)/$$set.txt)"; \
	done

# Bad inputs of the model comparison: a move of the first of two timing groups must be reported,
# and a table outside any pin must stop it
MODEL_CASES := build/eco/model_cases

.PHONY: eco-model-changes-cases

eco-model-changes-cases:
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

# The 1.1 netlist as a DEF without floorplan, for a planted fault that the netlist alone shows
.PHONY: eco-netlist-def

eco-netlist-def: eco-src
	$(MAKE) --no-print-directory netlist-def RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=4
