# Area of this checkout's layout beside release 3.0's: die, core, cell area by class, utilization at the
# floorplan and at the end, and routed signal wire length, from the layout files (checks/area_classes.tcl in
# OpenROAD for each layout, checks/area_table.py for the table). The OpenROAD runs and their pass lines are
# those of tools/checks.mk.
#
# Each side is a floorplan DEF and a final DEF of one layout. A side's floorplan newer than its final DEF is
# of another run, and the script itself fails a floorplan whose design, die or core is not the final's.
# Release 2.1 kept 2.0's floorplan, so with AREA_OLD set to 2.1's folder the old side takes 2.0's floorplan DEF.
AREA_DIR := build/area
AREA_NEW ?= build/pnr/results/asap7/schio_fhs/base
AREA_NEW_DEF ?= $(AREA_NEW)/6_final.def
AREA_NEW_FLOORPLAN ?= $(AREA_NEW)/2_floorplan.def
AREA_NEW_NAME ?= 3.1
AREA_OLD ?= $(RELEASE_DIR)/3.0/tree/build/pnr/results/asap7/schio_fhs/base
AREA_OLD_DEF ?= $(AREA_OLD)/6_final.def
AREA_OLD_FLOORPLAN ?= $(or $(wildcard $(AREA_OLD)/2_floorplan.def),$(RELEASE_DIR)/2.0/tree/build/pnr/results/asap7/schio_fhs/base/2_floorplan.def)
AREA_OLD_NAME ?= 3.0

# The bad case runs on this checkout's layout unless told otherwise
AREA_CASE_DEF ?= $(AREA_NEW_DEF)
AREA_CASE_FLOORPLAN ?= $(AREA_NEW_FLOORPLAN)

# $(1) floorplan DEF, $(2) final DEF, $(3) name, $(4) folder, $(5) edit
AREA_RUN = AREA_FLOORPLAN_DEF=$(1) AREA_DEF=$(2) AREA_NAME=$(3) AREA_RESULTS=$(4)/area.tsv AREA_EDIT=$(5) \
  $(CHECKS_OPENROAD) checks/area_classes.tcl

# $(1) floorplan DEF, $(2) final DEF, $(3) name
define area-inputs
	@for def in $(1) $(2); do \
	  test -f "$$def" || { echo "FAIL  $(3): no $$def (make gds-3.0 rebuilds release 3.0's layout, make gds this one's)"; exit 1; }; \
	done
	@if [ $(1) -nt $(2) ]; then echo "FAIL  $(3): $(1) is newer than $(2), which is not of that floorplan"; exit 1; fi
endef

.PHONY: area-report area-report-old area-report-new area-report-cases

area-report-old:
	@rm -rf $(AREA_DIR)/old
	@mkdir -p $(AREA_DIR)/old
	$(call area-inputs,$(AREA_OLD_FLOORPLAN),$(AREA_OLD_DEF),$(AREA_OLD_NAME))
	$(call check-run,$(call AREA_RUN,$(AREA_OLD_FLOORPLAN),$(AREA_OLD_DEF),$(AREA_OLD_NAME),$(AREA_DIR)/old,),$(AREA_DIR)/old/area.log,PASS  area classes of $(AREA_OLD_NAME))

area-report-new:
	@rm -rf $(AREA_DIR)/new
	@mkdir -p $(AREA_DIR)/new
	$(call area-inputs,$(AREA_NEW_FLOORPLAN),$(AREA_NEW_DEF),$(AREA_NEW_NAME))
	$(call check-run,$(call AREA_RUN,$(AREA_NEW_FLOORPLAN),$(AREA_NEW_DEF),$(AREA_NEW_NAME),$(AREA_DIR)/new,),$(AREA_DIR)/new/area.log,PASS  area classes of $(AREA_NEW_NAME))

# Both sides run apart (in parallel under make -j), then the table joins them, the old side first
area-report: area-report-old area-report-new
	@rm -f $(AREA_DIR)/area.txt
	python3 checks/area_table.py $(AREA_DIR)/old/area.tsv $(AREA_DIR)/new/area.tsv > $(AREA_DIR)/area.txt.tmp
	@mv $(AREA_DIR)/area.txt.tmp $(AREA_DIR)/area.txt
	@cat $(AREA_DIR)/area.txt

# Case: a cell of a master that no class accepts, and every tap and end cap removed. The script must close
# with its verdict, not stop on an error.
area-report-cases:
	$(call area-inputs,$(AREA_CASE_FLOORPLAN),$(AREA_CASE_DEF),the case)
	@rm -rf $(AREA_DIR)/unclassified
	@mkdir -p $(AREA_DIR)/unclassified
	$(call check-case,$(call AREA_RUN,$(AREA_CASE_FLOORPLAN),$(AREA_CASE_DEF),unclassified,$(AREA_DIR)/unclassified,$(CURDIR)/tests/cases/area_unclassified.tcl),$(AREA_DIR)/unclassified/area.log,^FAIL  1 cell fits no class: area_case_pad \(AREA_CASE_PAD\)$$,^FAIL  no cell of class taps and end caps$$)
	@grep -q "^AREA CLASSES FAILED, " $(AREA_DIR)/unclassified/area.log \
	  || { echo "$(AREA_DIR)/unclassified/area.log: no closing verdict"; exit 1; }
	@! test -e $(AREA_DIR)/unclassified/area.tsv || { echo "$(AREA_DIR)/unclassified/area.tsv: written by a failed run"; exit 1; }
