# Layout with laypnr in OpenROAD-flow-scripts, from the netlist to GDS

# The flow wants the full path of its executable. FLOW_HOME comes from the environment.
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= openroad

PNR_DIR := build/pnr
PNR_RESULTS := $(PNR_DIR)/results/asap7/schio_fhs/base
PNR_NETLIST ?= build/synth/schio_fhs.v
PNR_SDC ?= constraints/schio_fhs_flow.sdc
PNR_PLACED_DEF := $(PNR_RESULTS)/3_place.def

# Early sign-off judges the placed layout rather than the netlist
EARLY_DESIGN ?= $(PNR_PLACED_DEF)

# The netlist and constraints are copied in as the flow's synthesis results, and -o keeps the flow
# from running Yosys over them again. Since -o also hides their changes from the flow, a new copy
# removes the database that the flow reads them into.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(PNR_DIR) \
  OPENROAD_EXE=$(LAYPNR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(PNR_NETLIST) \
  SDC_FILE=$(CURDIR)/$(PNR_SDC) \
  -o $(CURDIR)/$(PNR_RESULTS)/1_2_yosys.v \
  -o $(CURDIR)/$(PNR_RESULTS)/1_2_yosys.sdc

# The flow tracks its stage scripts but not the hooks, tables and settings below. Each result keeps the
# md5 sums of the inputs that it was built from in RESULT.md5. When a sum differs, or the file is missing,
# the result is removed, so that the run starts again from the first stage that reads the changed input.
PNR_LOGS := $(PNR_DIR)/logs/asap7/schio_fhs/base
PNR_STAGE_INPUTS := \
  flow/config.mk:$(PNR_RESULTS)/2_1_floorplan.odb \
  flow/pins.csv:$(PNR_RESULTS)/2_1_floorplan.odb \
  flow/pins.tcl:$(PNR_RESULTS)/2_1_floorplan.odb \
  flow/macros.tcl:$(PNR_RESULTS)/2_2_floorplan_macro.odb \
  flow/tapcell.tcl:$(PNR_RESULTS)/2_3_floorplan_tapcell.odb \
  flow/pdn.tcl:$(PNR_RESULTS)/2_4_floorplan_pdn.odb \
  flow/floorplan_write.tcl:$(PNR_RESULTS)/2_4_floorplan_pdn.odb \
  flow/scan_common.tcl:$(PNR_RESULTS)/3_1_place_gp_skip_io.odb \
  flow/scan_swap.tcl:$(PNR_RESULTS)/3_1_place_gp_skip_io.odb \
  flow/scan_stitch.tcl:$(PNR_RESULTS)/3_1_place_gp_skip_io.odb \
  flow/spares.tcl:$(PNR_RESULTS)/3_3_place_gp.odb \
  flow/place_repair.tcl:$(PNR_RESULTS)/3_4_place_resized.odb \
  flow/place_write.tcl:$(PNR_RESULTS)/3_5_place_dp.odb \
  flow/cts.mk:$(PNR_RESULTS)/4_1_cts.odb \
  flow/skew_plan.csv:$(PNR_RESULTS)/4_1_cts.odb \
  flow/cts_prepare.tcl:$(PNR_RESULTS)/4_1_cts.odb \
  flow/cts_offsets.tcl:$(PNR_RESULTS)/4_1_cts.odb \
  flow/layout_common.tcl:$(PNR_RESULTS)/4_1_cts.odb \
  flow/route.mk:$(PNR_RESULTS)/5_1_grt.odb \
  flow/route_report.tcl:$(PNR_RESULTS)/5_1_grt.odb \
  flow/global_route_prepare.tcl:$(PNR_RESULTS)/5_1_grt.odb \
  flow/eco.tcl:$(PNR_RESULTS)/6_1_fill.odb \
  flow/final_prepare.tcl:$(PNR_LOGS)/6_report.log \
  flow/final_report.tcl:$(PNR_LOGS)/6_report.log

pnr_result_of = $(lastword $(subst :, ,$(1)))
pnr_results := $(sort $(foreach pair,$(PNR_STAGE_INPUTS),$(call pnr_result_of,$(pair))))
pnr_inputs_of = $(foreach pair,$(PNR_STAGE_INPUTS),$(if $(filter $(1),$(call pnr_result_of,$(pair))),$(firstword $(subst :, ,$(pair)))))

define pnr-restart
	@$(foreach result,$(pnr_results),\
	  if [ -f $(result) ] && ! md5sum $(call pnr_inputs_of,$(result)) | cmp -s - $(result).md5; then \
	    echo "an input of $(notdir $(result)) changed, so it is built again"; rm -f $(result); \
	  fi;)
endef

define pnr-record
	@$(foreach result,$(pnr_results),\
	  if [ -f $(result) ]; then md5sum $(call pnr_inputs_of,$(result)) > $(result).md5; fi;)
endef

# The pin table is committed as a hand-off view and written again when its script or the die changes
flow/pins.csv: flow/pin_table.tcl flow/config.mk
	tclsh flow/pin_table.tcl

# A newer copy with the same content leaves the database alone
define pnr-copy-input
	mkdir -p $(@D)
	if cmp -s $< $@; then touch $@; else cp $< $@; rm -f $(PNR_RESULTS)/1_synth.odb; fi
endef

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	$(pnr-copy-input)

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC)
	$(pnr-copy-input)

.PHONY: floorplan place cts route eco final gds layout-picture layout-check layout-check-cases

floorplan: flow/pins.csv $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "FLOW_HOME must name the flow folder of OpenROAD-flow-scripts"; exit 1; }
	@test -x "$(LAYPNR)" || { echo "laypnr is not on PATH"; exit 1; }
	$(pnr-restart)
	$(PNR_MAKE) floorplan
	$(pnr-record)

place: floorplan
	$(pnr-restart)
	$(PNR_MAKE) place
	$(pnr-record)

$(PNR_PLACED_DEF): place

# Clock tree with the scheduled offsets, then global and detailed routing and filler
cts: place
	$(pnr-restart)
	$(PNR_MAKE) cts
	$(pnr-record)

route: cts
	$(pnr-restart)
	$(PNR_MAKE) route
	$(pnr-record)

# The ECO on the routed layout writes the flow's fill stage, 6_1_fill.odb and its SDC, which the final
# report then reads. The flow's run target hides the tool's exit status, so the result is checked.
eco: route
	$(pnr-restart)
	@if [ ! -f $(PNR_RESULTS)/6_1_fill.odb ] || [ $(PNR_RESULTS)/5_route.odb -nt $(PNR_RESULTS)/6_1_fill.odb ]; then \
	  rm -f $(PNR_RESULTS)/6_1_fill.odb; \
	  $(PNR_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_eco > /dev/null; \
	  test -f $(PNR_RESULTS)/6_1_fill.odb || { tail -n 20 $(PNR_LOGS)/6_1_eco.log; exit 1; }; \
	  grep "FLW-096" $(PNR_LOGS)/6_1_eco.log; \
	fi
	$(pnr-record)

# Final report, DEF, netlist and SPEF, then the GDS
PNR_FINAL_DEF := $(PNR_RESULTS)/6_final.def
PNR_FINAL_GDS := $(PNR_RESULTS)/6_final.gds

final: eco
	$(pnr-restart)
	$(PNR_MAKE) $(CURDIR)/$(PNR_LOGS)/6_report.log $(CURDIR)/$(PNR_RESULTS)/6_final.v $(CURDIR)/$(PNR_RESULTS)/6_final.sdc
	$(pnr-record)

gds: final
	$(PNR_MAKE) gds

# Sign-off reads the final DEF and GDS
$(PNR_FINAL_DEF): final
$(PNR_FINAL_GDS): gds

# Picture of the placed layout, drawn by OpenROAD from the DEF of LAYOUT_PICTURE_LAYOUT, which the Makefile
# sets to the release's layout
LAYOUT_PICTURE ?= doc/layout.png
LAYOUT_PICTURE_LAYOUT ?= gds
LAYOUT_PICTURE_DEF ?= $(PNR_FINAL_DEF)

layout-picture: $(LAYOUT_PICTURE_LAYOUT)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(LAYOUT_PICTURE_DEF)) LAYOUT_PICTURE=$(abspath $(LAYOUT_PICTURE)) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -no_init -exit flow/layout_picture.tcl > $(PNR_DIR)/layout_picture.log 2>&1 \
	  || (tail -n 20 $(PNR_DIR)/layout_picture.log; exit 1)

# Floorplan, scan and spare cell targets on the placed layout, and the bad inputs in tests/cases that the
# check must reject, each for a reason other than being unable to run
PNR_FLOORPLAN_DEF := $(PNR_RESULTS)/2_floorplan.def
LAYOUT_CHECK = LAYOUT_FLOORPLAN_DEF=$(PNR_FLOORPLAN_DEF) LAYOUT_DEF=$(PNR_PLACED_DEF) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -no_init -exit checks/layout_check.tcl
LAYOUT_CHECK_CASES := LAYOUT_EDIT=tests/cases/layout_bad_placement.tcl \
  LAYOUT_CONFIG=tests/cases/layout_bad_settings.mk \
  LAYOUT_PINS=tests/cases/layout_bad_pins.csv \
  LAYOUT_EDIT=tests/cases/layout_bad_spares.tcl

layout-check: place
	$(LAYOUT_CHECK) > $(PNR_DIR)/layout_check.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO|LAYOUT) |^ {6}" $(PNR_DIR)/layout_check.log; exit $$status

layout-check-cases: place
	@for case in $(LAYOUT_CHECK_CASES); do \
	  if env $$case $(LAYOUT_CHECK) > $(PNR_DIR)/layout_check_case.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  if grep -q "could not run" $(PNR_DIR)/layout_check_case.log; then \
	    grep "could not run" $(PNR_DIR)/layout_check_case.log; exit 1; \
	  fi; \
	  echo "$$case: rejected as it must be"; grep "^FAIL" $(PNR_DIR)/layout_check_case.log; \
	done

# The synthesized netlist as a DEF without floorplan, for checks that read the netlist alone
NETLIST_DEF := build/netlist/schio_fhs.def

$(NETLIST_DEF): $(SYNTH_NETLIST) flow/netlist_def.tcl
	@test -x "$(LAYPNR)" || { echo "laypnr is not on PATH"; exit 1; }
	mkdir -p $(@D)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NETLIST_FILE=$(SYNTH_NETLIST) NETLIST_DEF=$@ \
	  $(LAYPNR) -no_init -no_splash -threads 4 -exit flow/netlist_def.tcl > $(@D)/netlist_def.log 2>&1 \
	  || (tail -n 20 $(@D)/netlist_def.log; exit 1)

.PHONY: netlist-def
netlist-def: $(NETLIST_DEF)
