# Hand-off views of the final layout, written by laypnr and OpenROAD

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work

# The layout and the sign-off run that judged it. Both may name saved copies elsewhere, read only.
HANDOFF_LAYOUT ?= $(PNR_RESULTS)
HANDOFF_SIGNOFF ?= build/signoff/schio_fhs
HANDOFF_HELPER ?= /opt/signoff/sdc.tcl

# Sessions take one thread each and run four at a time
HANDOFF_THREADS := 1
HANDOFF_JOBS := 4
HANDOFF_TIMEOUT := 1200
HANDOFF_SESSION = timeout $(HANDOFF_TIMEOUT) $(LAYPNR) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# The final layout is taken as it stands. Its absolute paths keep make from running the layout targets that
# layout.mk hangs on the relative names of 6_final.def and 6_final.gds.
HANDOFF_FINAL := $(abspath $(HANDOFF_LAYOUT))/6_final

# A change of the layout or sign-off run named here rewrites this file, and with it every view
HANDOFF_SOURCES := $(HANDOFF_WORK)/sources.txt

$(HANDOFF_SOURCES): handoff-sources-force
	@mkdir -p $(@D)
	@echo "$(HANDOFF_FINAL) $(abspath $(HANDOFF_SIGNOFF))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: handoff-sources-force
handoff-sources-force:

HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SETS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/schio_fhs,.gds .def .v .spef .lef _pins.csv) \
  $(foreach set,$(HANDOFF_SETS),$(HANDOFF_DIR)/schio_fhs_$(set).lib $(HANDOFF_DIR)/schio_fhs_$(set).sdc)
HANDOFF_TIMING := $(foreach set,$(HANDOFF_SETS),$(HANDOFF_WORK)/timing/$(set).tsv)

.PHONY: handoff handoff-check handoff-check-cases

handoff:
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_VIEWS)

# Copies
define handoff-copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_DIR)/schio_fhs.gds: $(HANDOFF_FINAL).gds $(HANDOFF_SOURCES)
	$(handoff-copy)

$(HANDOFF_DIR)/schio_fhs.def: $(HANDOFF_FINAL).def $(HANDOFF_SOURCES)
	$(handoff-copy)

$(HANDOFF_DIR)/schio_fhs.v: $(HANDOFF_FINAL).v $(HANDOFF_SOURCES)
	$(handoff-copy)

$(HANDOFF_DIR)/schio_fhs.spef: $(HANDOFF_FINAL).spef $(HANDOFF_SOURCES)
	$(handoff-copy)

# The committed table, which the floorplan read, is copied without being written again
$(HANDOFF_DIR)/schio_fhs_pins.csv: $(abspath flow/pins.csv)
	$(handoff-copy)

# Library and LEF lists, as the flow builds them from flow/config.mk and the platform
HANDOFF_FILES := $(HANDOFF_WORK)/flow_files.sh

$(HANDOFF_FILES): flow/config.mk
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "FLOW_HOME must name the flow folder of OpenROAD-flow-scripts"; exit 1; }
	@mkdir -p $(@D)
	$(PNR_MAKE) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS print-TECH_LEF \
	  print-SC_LEF print-ADDITIONAL_LEFS | sed -n "s/^\([A-Z_]*\): *\(.*\)/\1='\2'/p" > $@.new
	test $$(grep -c "='[^']" $@.new) -eq 7 || { cat $@.new; rm -f $@.new; exit 1; }
	echo 'TYPICAL_LIB_FILES="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS"' >> $@.new
	mv $@.new $@

# The flow lays out at the slow and fast corners only, so the typical list is the kit's typical cells and the
# memories' views
handoff_libraries_ss := SLOW_LIB_FILES
handoff_libraries_tt := TYPICAL_LIB_FILES
handoff_libraries_ff := FAST_LIB_FILES
handoff_signoff_corner_ss := SS
handoff_signoff_corner_tt := TT
handoff_signoff_corner_ff := FF

# Libraries for OpenROAD, with run-time copies of the sequential cells whose open clock gates pass the clock
# in shift (flow/handoff_icg.awk). Every copy must differ from its original.
$(HANDOFF_WORK)/libraries_%.txt: $(HANDOFF_FILES) flow/handoff_icg.awk
	@rm -rf $(HANDOFF_WORK)/liberty_$* && mkdir -p $(HANDOFF_WORK)/liberty_$*
	@. ./$(HANDOFF_FILES); for lib in $$$(handoff_libraries_$*); do \
	  case $$lib in \
	    *_SEQ_*) copy=$(HANDOFF_WORK)/liberty_$*/$$(basename $$lib); awk -f flow/handoff_icg.awk $$lib > $$copy || exit 1; \
	      if cmp -s $$lib $$copy; then echo "$$lib: no clock-gate arc found" >&2; exit 1; fi; echo $(CURDIR)/$$copy;; \
	    *) echo $$lib;; \
	  esac; \
	done > $@.new
	@test $$(grep -c '/liberty_$*/' $@.new) -eq 3 || { echo "$@: expected three sequential libraries"; cat $@.new; exit 1; }
	@mv $@.new $@

# Sessions
# $(1) session command, $(2) script, $(3) log, $(4) settings of the session
define handoff-session
	@rm -f $@
	@. ./$(HANDOFF_FILES); start=$$(date +%s); \
	  env HANDOFF_TECH_LEF="$$TECH_LEF" HANDOFF_CELL_LEFS="$$SC_LEF $$ADDITIONAL_LEFS" $(4) $(1) $(2) > $(3) 2>&1; status=$$?; \
	  echo "$@: status $$status, $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then grep -v STA-1212 $(3) | tail -n 20; rm -f $@; exit 1; fi
	@grep -E "^\[(WARNING|ERROR)" $(3) | grep -v STA-1212 | sort | uniq -c || true
endef

$(HANDOFF_DIR)/schio_fhs.lef: flow/handoff_lef.tcl $(HANDOFF_FINAL).def $(HANDOFF_FILES) $(HANDOFF_SOURCES)
	@test -x "$(LAYPNR)" || { echo "laypnr is not on PATH"; exit 1; }
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff-session,$(HANDOFF_SESSION),flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log,\
	  HANDOFF_DEF=$(HANDOFF_FINAL).def HANDOFF_LEF=$@)
	@grep "^handoff_lef:" $(HANDOFF_WORK)/lef.log

# Timing models
# Each mode and corner is written in a session with that corner alone, because with both loaded the fast model
# takes the slow clock-to-output. The model's constraints drop set_driving_cell, which would add the driver's
# delay into every arc. The shift model gives each clock pin its own copy of the shift clock
# (flow/handoff_shift_model.sed).
HANDOFF_MODEL := $(HANDOFF_WORK)/model

$(HANDOFF_MODEL)/schio_fhs_flow.sdc: constraints/schio_fhs_flow.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	@grep -q '^ *set_driving_cell ' $< && ! grep -q 'set_driving_cell' $@

$(HANDOFF_MODEL)/schio_fhs_func.sdc: constraints/schio_fhs_func.sdc $(HANDOFF_MODEL)/schio_fhs_flow.sdc
	cp $< $@

$(HANDOFF_MODEL)/schio_fhs_shift.sdc: constraints/schio_fhs_shift.sdc flow/handoff_shift_model.sed
	@mkdir -p $(@D)
	sed -f flow/handoff_shift_model.sed $< > $@
	@test $$(grep -c '^create_clock ' $@) -eq 3 && ! grep -q 'set_driving_cell' $@ || { echo "$@: shift clocks not split"; exit 1; }

# $(1) mode, $(2) corner
define handoff-model
$(HANDOFF_DIR)/schio_fhs_$(1)_$(2).lib: flow/handoff_liberty.tcl $(HANDOFF_FINAL).def $(HANDOFF_FINAL).spef \
  $(HANDOFF_MODEL)/schio_fhs_$(1).sdc $(HANDOFF_FILES) $(HANDOFF_SOURCES)
	@test -x "$$(LAYPNR)" || { echo "laypnr is not on PATH"; exit 1; }
	@mkdir -p $$(@D)
	$$(call handoff-session,$$(HANDOFF_SESSION),flow/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_$(1)_$(2).log,\
	  HANDOFF_LIBS="$$$$$(handoff_libraries_$(2))" HANDOFF_DEF=$(HANDOFF_FINAL).def HANDOFF_SPEF=$(HANDOFF_FINAL).spef \
	  HANDOFF_SDC=$(HANDOFF_MODEL)/schio_fhs_$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$$@)
endef

# Stand-alone constraints
# Written by flow/handoff_sdc.tcl from the mode's own constraints, with the clock arrivals measured on the
# layout with the parasitics that sign-off extracted from it, so that the figures are sign-off's own.
define handoff-constraints
$(HANDOFF_DIR)/schio_fhs_$(1)_$(2).sdc: flow/handoff_sdc.tcl constraints/schio_fhs_$(1).sdc constraints/schio_fhs_flow.sdc \
  $(HANDOFF_FINAL).def $(HANDOFF_SIGNOFF)/parasitics/$(handoff_signoff_corner_$(2)).spef $(HANDOFF_SIGNOFF)/report.json \
  $(HANDOFF_WORK)/libraries_$(2).txt $(HANDOFF_FILES) $(HANDOFF_SOURCES)
	@test -r "$(HANDOFF_HELPER)" || { echo "the sign-off helper $(HANDOFF_HELPER) is missing"; exit 1; }
	@mkdir -p $$(@D)
	$$(call handoff-session,$$(HANDOFF_OPENROAD),flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$(1)_$(2).log,\
	  HANDOFF_LIBS="$$$$(cat $(HANDOFF_WORK)/libraries_$(2).txt)" HANDOFF_DEF=$(HANDOFF_FINAL).def \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_SIGNOFF))/parasitics/$(handoff_signoff_corner_$(2)).spef \
	  HANDOFF_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/report.json HANDOFF_MODE_SDC=constraints/schio_fhs_$(1).sdc HANDOFF_HELPER=$(HANDOFF_HELPER) HANDOFF_CORNER=$(2) HANDOFF_OUT=$$@)
	@grep "^handoff_sdc:" $(HANDOFF_WORK)/sdc_$(1)_$(2).log

# Timing of the layout under the stand-alone file, in a mount namespace where the helper's folder is an empty
# file system, so that nothing of it can be read
$(HANDOFF_WORK)/timing/$(1)_$(2).tsv: checks/handoff_timing.tcl $(HANDOFF_DIR)/schio_fhs_$(1)_$(2).sdc \
  $(HANDOFF_DIR)/schio_fhs.def $(HANDOFF_SIGNOFF)/parasitics/$(handoff_signoff_corner_$(2)).spef \
  $(HANDOFF_WORK)/libraries_$(2).txt $(HANDOFF_FILES) $(HANDOFF_SOURCES)
	@mkdir -p $$(@D)
	$$(call handoff-timing,$(HANDOFF_DIR)/schio_fhs_$(1)_$(2).sdc,$(2),$$@,$(HANDOFF_WORK)/timing/$(1)_$(2).log)
endef

# $(1) SDC, $(2) corner, $(3) slacks, $(4) log
define handoff-timing
	$(call handoff-session,$(HANDOFF_HIDDEN) $(HANDOFF_OPENROAD),checks/handoff_timing.tcl,$(4),\
	  HANDOFF_LIBS="$$(cat $(HANDOFF_WORK)/libraries_$(2).txt)" HANDOFF_DEF=$(HANDOFF_DIR)/schio_fhs.def \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_SIGNOFF))/parasitics/$(handoff_signoff_corner_$(2)).spef \
	  HANDOFF_SDC=$(1) HANDOFF_HELPER=$(HANDOFF_HELPER) HANDOFF_SLACKS=$(3))
	@grep -E "^(PASS|FAIL)  " $(4)
endef

HANDOFF_HIDDEN = unshare --mount sh -c 'mount -t tmpfs -o size=1m,mode=0555 none "$$0" && exec "$$@"' $(dir $(HANDOFF_HELPER))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff-model,$(mode),$(corner)))$(eval $(call handoff-constraints,$(mode),$(corner)))))

# Check of the views, and the bad inputs that it must reject
HANDOFF_TOLERANCE_PS := 1.0
HANDOFF_CHECK = HANDOFF_FLOW_FILES=$(HANDOFF_FILES) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LAYOUT_DEF=$(HANDOFF_FINAL).def \
  HANDOFF_TIMING=$(HANDOFF_WORK)/timing HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
  tclsh checks/handoff_check.tcl

handoff-check:
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_TIMING)
	$(call check-run,$(HANDOFF_CHECK),$(HANDOFF_WORK)/check.log,HANDOFF CHECK PASSED)

HANDOFF_CASES := $(HANDOFF_WORK)/cases
HANDOFF_CASE_CUT := $(HANDOFF_CASES)/schio_fhs_func_ff.lib

# A LEF case: $(1) sed script, $(2) log, $(3) and $(4) lines of the failure
define handoff-lef-case
	sed -f tests/cases/$(1) $(HANDOFF_DIR)/schio_fhs.lef > $(HANDOFF_CASES)/$(1:.sed=.lef)
	@! cmp -s $(HANDOFF_DIR)/schio_fhs.lef $(HANDOFF_CASES)/$(1:.sed=.lef)
	$(call check-case,HANDOFF_LEF=$(HANDOFF_CASES)/$(1:.sed=.lef) $(HANDOFF_CHECK),$(HANDOFF_CASES)/$(2),$(3),$(4))
endef

handoff-check-cases:
	@mkdir -p $(HANDOFF_CASES)
	$(call handoff-lef-case,handoff_lef_without_pin.sed,lef.log,^FAIL  LEF pins,^      missing: mac_tvalid$$)
	$(call handoff-lef-case,handoff_lef_pin_covered.sed,lef_covered.log,^FAIL  LEF pin access,^      covered: mac_tvalid \(M5\)$$)
	$(call handoff-lef-case,handoff_lef_pin_crowded.sed,lef_crowded.log,^FAIL  LEF pin access,^      closer than the clearance: axil_awaddr\[2\] \(M4\)$$)
	$(call check-case,HANDOFF_FUNC_FF_LIB=$(HANDOFF_DIR)/schio_fhs_func_ss.lib $(HANDOFF_CHECK),$(HANDOFF_CASES)/corner.log,^FAIL  func FF clock-to-output,^      not below: )
	$(call check-case,HANDOFF_SHIFT_TT_LIB=$(HANDOFF_DIR)/schio_fhs_shift_ss.lib $(HANDOFF_CHECK),$(HANDOFF_CASES)/corner_tt.log,^FAIL  shift TT clock-to-output is below SS,^      not below: )
	head -c 200000 $(HANDOFF_DIR)/schio_fhs_func_ff.lib > $(HANDOFF_CASE_CUT)
	$(call check-case,HANDOFF_FUNC_FF_LIB=$(HANDOFF_CASE_CUT) $(HANDOFF_CHECK),$(HANDOFF_CASES)/cut.log,^FAIL  could not read the views: .*schio_fhs_func_ff.lib)
	sed -f tests/cases/handoff_sdc_sources_helper.sed $(HANDOFF_DIR)/schio_fhs_func_ss.sdc > $(HANDOFF_CASES)/sources_helper.sdc
	$(call check-case,$(HANDOFF_CASE_TIMING),$(HANDOFF_CASES)/sources_helper.log,^FAIL  SDC .* sources no other file,^      line [0-9]+: source /opt/signoff/sdc.tcl$$)
	sed -f tests/cases/handoff_sdc_budget_at_pin.sed $(HANDOFF_DIR)/schio_fhs_func_ss.sdc > $(HANDOFF_CASES)/budget_at_pin.sdc
	$(MAKE) --no-print-directory $(HANDOFF_CASES)/budget_at_pin.tsv
	$(call check-case,HANDOFF_FUNC_SS_SLACKS=$(HANDOFF_CASES)/budget_at_pin.tsv HANDOFF_FUNC_SS_SDC=$(HANDOFF_CASES)/budget_at_pin.sdc \
	  $(HANDOFF_CHECK),$(HANDOFF_CASES)/budget_at_pin.log,^FAIL  func SS: slack of all [0-9]+ port-path endpoints,^      max .* from desc_tvalid: )

# The helper case must fail on the file's text before the design is read
HANDOFF_CASE_TIMING = HANDOFF_SDC=$(HANDOFF_CASES)/sources_helper.sdc HANDOFF_HELPER=$(HANDOFF_HELPER) \
  HANDOFF_SLACKS=$(HANDOFF_CASES)/sources_helper.tsv $(HANDOFF_HIDDEN) $(HANDOFF_OPENROAD) checks/handoff_timing.tcl

$(HANDOFF_CASES)/budget_at_pin.tsv: $(HANDOFF_CASES)/budget_at_pin.sdc $(HANDOFF_WORK)/libraries_ss.txt
	$(call handoff-timing,$<,ss,$@,$(HANDOFF_CASES)/budget_at_pin_timing.log)
