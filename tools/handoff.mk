# Hand-off views of the final layout, written by laypnr

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS := 4
HANDOFF_SESSION = $(LAYPNR) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# The final layout is taken as it stands. Its absolute paths keep make from running the layout targets that
# layout.mk hangs on the relative names of 6_final.def and 6_final.gds.
HANDOFF_FINAL := $(abspath $(PNR_RESULTS))/6_final

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/schio_fhs,.gds .def .v .spef .lef _ss.lib _ff.lib \
  _func.sdc _shift.sdc _flow.sdc _pins.csv)

.PHONY: handoff handoff-check handoff-check-cases

handoff: $(HANDOFF_VIEWS)

# Copies
define handoff-copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_DIR)/schio_fhs.gds: $(HANDOFF_FINAL).gds
	$(handoff-copy)

$(HANDOFF_DIR)/schio_fhs.def: $(HANDOFF_FINAL).def
	$(handoff-copy)

$(HANDOFF_DIR)/schio_fhs.v: $(HANDOFF_FINAL).v
	$(handoff-copy)

$(HANDOFF_DIR)/schio_fhs.spef: $(HANDOFF_FINAL).spef
	$(handoff-copy)

$(HANDOFF_DIR)/schio_fhs_%.sdc: constraints/schio_fhs_%.sdc
	$(handoff-copy)

# The committed table, which the floorplan read, is copied without being written again
$(HANDOFF_DIR)/schio_fhs_pins.csv: $(abspath flow/pins.csv)
	$(handoff-copy)

# Library and LEF lists, as the flow builds them from flow/config.mk and the platform
HANDOFF_FILES := $(HANDOFF_WORK)/flow_files.sh

$(HANDOFF_FILES): flow/config.mk
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "FLOW_HOME must name the flow folder of OpenROAD-flow-scripts"; exit 1; }
	@mkdir -p $(@D)
	$(PNR_MAKE) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	  | sed -n "s/^\([A-Z_]*\): *\(.*\)/\1='\2'/p" > $@.new
	test $$(grep -c "='[^']" $@.new) -eq 5 || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# Sessions
# Each corner's model is written in a session with that corner alone, because with both loaded the fast
# model takes the slow clock-to-output. The model's constraints drop set_driving_cell, which would add the
# driver's delay into every arc.
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/schio_fhs_func.sdc

$(HANDOFF_WORK)/schio_fhs_flow.sdc: constraints/schio_fhs_flow.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	@grep -q '^ *set_driving_cell ' $< && ! grep -q 'set_driving_cell' $@

$(HANDOFF_MODEL_SDC): constraints/schio_fhs_func.sdc $(HANDOFF_WORK)/schio_fhs_flow.sdc
	cp $< $@

handoff_libraries_ss := SLOW_LIB_FILES
handoff_libraries_ff := FAST_LIB_FILES

# $(1) script, $(2) log, $(3) settings of the session
define handoff-session
	@test -x "$(LAYPNR)" || { echo "laypnr is not on PATH"; exit 1; }
	@rm -f $@
	@. ./$(HANDOFF_FILES); start=$$(date +%s); \
	  env HANDOFF_TECH_LEF="$$TECH_LEF" HANDOFF_CELL_LEFS="$$SC_LEF $$ADDITIONAL_LEFS" HANDOFF_DEF=$(HANDOFF_FINAL).def \
	    $(3) $(HANDOFF_SESSION) $(1) > $(2) 2>&1; status=$$?; \
	  echo "$@: status $$status, $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -n 20 $(2); rm -f $@; exit 1; fi
	@grep -E "^\[(WARNING|ERROR)" $(2) | sort | uniq -c || true
endef

$(HANDOFF_DIR)/schio_fhs.lef: flow/handoff_lef.tcl $(HANDOFF_FINAL).def $(HANDOFF_FILES)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff-session,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log,HANDOFF_LEF=$@)

$(HANDOFF_DIR)/schio_fhs_%.lib: flow/handoff_liberty.tcl $(HANDOFF_FINAL).def $(HANDOFF_FINAL).spef $(HANDOFF_MODEL_SDC) \
  $(HANDOFF_FILES)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff-session,flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$*.log,\
	  HANDOFF_LIBS="$$$(handoff_libraries_$*)" HANDOFF_SPEF=$(HANDOFF_FINAL).spef HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
	  HANDOFF_CORNER=$* HANDOFF_LIBERTY=$@)

# Check of the views, and the bad inputs that it must reject
HANDOFF_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) tclsh checks/handoff_check.tcl
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-check:
	$(call check-run,$(HANDOFF_CHECK),$(HANDOFF_WORK)/check.log,HANDOFF CHECK PASSED)

HANDOFF_CASE_LEF := $(HANDOFF_CASES)/schio_fhs.lef
HANDOFF_CASE_CUT := $(HANDOFF_CASES)/schio_fhs_ff.lib

handoff-check-cases:
	@mkdir -p $(HANDOFF_CASES)
	sed -f tests/cases/handoff_lef_without_pin.sed $(HANDOFF_DIR)/schio_fhs.lef > $(HANDOFF_CASE_LEF)
	@! cmp -s $(HANDOFF_DIR)/schio_fhs.lef $(HANDOFF_CASE_LEF)
	$(call check-case,HANDOFF_LEF=$(HANDOFF_CASE_LEF) $(HANDOFF_CHECK),$(HANDOFF_CASES)/lef.log,^FAIL  LEF pins,^      missing: mac_tvalid$$)
	$(call check-case,HANDOFF_FF_LIB=$(HANDOFF_DIR)/schio_fhs_ss.lib $(HANDOFF_CHECK),$(HANDOFF_CASES)/corner.log,^FAIL  FF clock-to-output,^      not below: )
	head -c 200000 $(HANDOFF_DIR)/schio_fhs_ff.lib > $(HANDOFF_CASE_CUT)
	$(call check-case,HANDOFF_FF_LIB=$(HANDOFF_CASE_CUT) $(HANDOFF_CHECK),$(HANDOFF_CASES)/cut.log,^FAIL  could not read the views: .*schio_fhs_ff.lib)
