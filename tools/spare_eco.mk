# Metal-only ECO of release 2.1 in laypnr, on a copy of the routed 2.0 database

ECO_VARIANT := eco_2_1
ECO_START_RESULTS ?= $(RELEASE_DIR)/2.0/tree/$(PNR_RESULTS)
ECO_PATCH := eco/patch_2_1.tcl
ECO_RESULTS := $(PNR_DIR)/results/asap7/schio_fhs/$(ECO_VARIANT)
ECO_LOGS := $(PNR_DIR)/logs/asap7/schio_fhs/$(ECO_VARIANT)
ECO_REPORTS := $(PNR_DIR)/reports/asap7/schio_fhs/$(ECO_VARIANT)
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds

ECO_MAKE = $(PNR_MAKE) FLOW_VARIANT=$(ECO_VARIANT) \
  ECO_START_ODB=6_0_start.odb ECO_START_SDC=6_0_start.sdc \
  ECO_PATCH=$(CURDIR)/$(ECO_PATCH)

# Inputs of each result, which is built again when the md5 sum of one of them changes
ECO_LAYOUT_INPUTS = $(ECO_START_RESULTS)/6_final.odb $(ECO_START_RESULTS)/6_final.sdc $(ECO_PATCH) \
  eco/spare_eco.tcl flow/layout_common.tcl flow/scan_common.tcl flow/global_route_prepare.tcl \
  flow/config.mk flow/route.mk
ECO_FINAL_INPUTS := $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc flow/final_prepare.tcl flow/final_report.tcl

eco_current = [ -f $(1) ] && md5sum $(2) | cmp -s - $(1).md5

.PHONY: eco-layout eco-final eco-gds

# The flow's run target hides the tool's exit status, so each result is checked
eco-layout:
	@test -f $(ECO_START_RESULTS)/6_final.odb || { echo "FAIL  no 2.0 layout in $(ECO_START_RESULTS): run make gds-2.0"; exit 1; }
	@if $(call eco_current,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_LAYOUT_INPUTS)); then \
	  echo "$(ECO_RESULTS)/6_1_fill.odb is up to date"; exit 0; fi; \
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS); \
	mkdir -p $(ECO_RESULTS); \
	cp $(ECO_START_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb; \
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc; \
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/spare_eco.tcl RUN_LOG_NAME_STEM=6_1_eco > /dev/null; \
	test -f $(ECO_RESULTS)/6_1_fill.odb || { tail -n 20 $(ECO_LOGS)/6_1_eco.log; exit 1; }; \
	grep -E "FLW-11" $(ECO_LOGS)/6_1_eco.log; \
	md5sum $(ECO_LAYOUT_INPUTS) > $(ECO_RESULTS)/6_1_fill.odb.md5

# The flow's final report and GDS on the variant. Its SDC is the ECO's, as 6_1_fill.sdc.
eco-final: eco-layout
	@if $(call eco_current,$(ECO_LOGS)/6_report.log,$(ECO_FINAL_INPUTS)); then \
	  echo "$(ECO_LOGS)/6_report.log is up to date"; exit 0; fi; \
	rm -f $(ECO_LOGS)/6_report.log $(ECO_FINAL_DEF) $(ECO_FINAL_GDS); \
	$(ECO_MAKE) do-6_report > /dev/null || { tail -n 20 $(ECO_LOGS)/6_report.log; exit 1; }; \
	test -f $(ECO_FINAL_DEF) || { echo "no $(ECO_FINAL_DEF)"; exit 1; }; \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	md5sum $(ECO_FINAL_INPUTS) > $(ECO_LOGS)/6_report.log.md5

eco-gds: eco-final
	@if $(call eco_current,$(ECO_FINAL_GDS),$(ECO_FINAL_DEF)); then \
	  echo "$(ECO_FINAL_GDS) is up to date"; exit 0; fi; \
	rm -f $(ECO_FINAL_GDS); \
	$(ECO_MAKE) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_gds.log; exit 1; }; \
	test -f $(ECO_FINAL_GDS) || { echo "no $(ECO_FINAL_GDS)"; exit 1; }; \
	md5sum $(ECO_FINAL_DEF) > $(ECO_FINAL_GDS).md5
