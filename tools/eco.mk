# Layout ECO of release 1.1 in laypnr, on a copy of the routed 1.0 database

ECO_RESULTS := $(PNR_DIR)/results/asap7/schio_fhs/$(ECO_VARIANT)
ECO_LOGS := $(PNR_DIR)/logs/asap7/schio_fhs/$(ECO_VARIANT)
ECO_REPORTS := $(PNR_DIR)/reports/asap7/schio_fhs/$(ECO_VARIANT)
ECO_FINAL_DEF := $(ECO_RESULTS)/6_final.def
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds

ECO_MAKE = $(PNR_MAKE) FLOW_VARIANT=$(ECO_VARIANT) \
  ECO_START_ODB=6_0_start.odb ECO_START_SDC=6_0_start.sdc \
  ECO_NETLIST=$(CURDIR)/$(ECO_NETLIST) \
  ECO_SCAN_TABLE=$(CURDIR)/$(ECO_SCAN_DIR)/layout_scan.tsv \
  ECO_SCAN_NETLIST=$(CURDIR)/$(ECO_SCAN_DIR)/schio_fhs.v \
  ECO_NEW_REGISTERS=$(CURDIR)/$(ECO_SCAN_DIR)/new_registers.tsv \
  ECO_REGISTER_NAMES=$(CURDIR)/$(ECO_SCAN_DIR)/register_names.tsv \
  ECO_SCAN_INVERTER=$(ECO_SCAN_INVERTER) \
  ECO_NETLIST_HOOK=$(CURDIR)/tools/eco_netlist.tcl \
  ECO_REPAIR_HOOK=$(CURDIR)/tools/eco_repair.tcl

# Inputs of each ECO result, which is built again when the md5 sum of one of them changes
ECO_LAYOUT_INPUTS := $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.sdc $(ECO_NETLIST) \
  eco/layout.tcl eco/eco_common.tcl eco/scan_table.tcl eco/scan_netlist.tcl tools/eco_netlist.tcl tools/eco_repair.tcl \
  flow/layout_common.tcl flow/scan_common.tcl flow/global_route_prepare.tcl \
  flow/config.mk flow/cts.mk flow/route.mk
ECO_FINAL_INPUTS := $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc flow/final_prepare.tcl flow/final_report.tcl

# A stage runs when its sums differ from those kept beside its result
# $(1) result, $(2) inputs
eco_current = [ -f $(1) ] && md5sum $(2) | cmp -s - $(1).md5

.PHONY: eco-layout eco-final eco-gds

# Scan table of the 1.0 layout, the new netlist with the layout's scan flops and chains, then the ECO.
# The flow's run target hides the tool's exit status, so each result is checked.
eco-layout: final eco-synth
	@if $(call eco_current,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_LAYOUT_INPUTS)); then \
	  echo "$(ECO_RESULTS)/6_1_fill.odb is up to date"; exit 0; fi; \
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_SCAN_DIR); \
	mkdir -p $(ECO_RESULTS) $(ECO_SCAN_DIR); \
	cp $(PNR_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb; \
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc; \
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/scan_table.tcl RUN_LOG_NAME_STEM=6_0_scan_table > /dev/null; \
	test -s $(ECO_SCAN_DIR)/layout_scan.tsv || { tail -n 20 $(ECO_LOGS)/6_0_scan_table.log; exit 1; }; \
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/scan_netlist.tcl RUN_LOG_NAME_STEM=6_0_scan_netlist > /dev/null; \
	test -s $(ECO_SCAN_DIR)/schio_fhs.v || { tail -n 20 $(ECO_LOGS)/6_0_scan_netlist.log; exit 1; }; \
	grep "FLW-0979" $(ECO_LOGS)/6_0_scan_netlist.log; \
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/layout.tcl RUN_LOG_NAME_STEM=6_1_eco > /dev/null; \
	test -f $(ECO_RESULTS)/6_1_fill.odb || { tail -n 20 $(ECO_LOGS)/6_1_eco.log; exit 1; }; \
	grep -E "ECO-00|FLW-0(98[89]|99[45])|FLW-100[134]" $(ECO_LOGS)/6_1_eco.log; \
	md5sum $(ECO_LAYOUT_INPUTS) > $(ECO_RESULTS)/6_1_fill.odb.md5

# The flow's final report and GDS on the variant. Its SDC is the ECO's, as 6_1_fill.sdc.
eco-final: eco-layout
	@if $(call eco_current,$(ECO_LOGS)/6_report.log,$(ECO_FINAL_INPUTS)); then \
	  echo "$(ECO_LOGS)/6_report.log is up to date"; exit 0; fi; \
	rm -f $(ECO_LOGS)/6_report.log $(ECO_FINAL_DEF) $(ECO_FINAL_GDS); \
	$(ECO_MAKE) do-6_report > /dev/null || { tail -n 20 $(ECO_LOGS)/6_report.log; exit 1; }; \
	test -f $(ECO_FINAL_DEF) || { echo "no $(ECO_FINAL_DEF)"; exit 1; }; \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	cat $(ECO_REPORTS)/6_timing.rpt | head -n 3; \
	md5sum $(ECO_FINAL_INPUTS) > $(ECO_LOGS)/6_report.log.md5

eco-gds: eco-final
	@if $(call eco_current,$(ECO_FINAL_GDS),$(ECO_FINAL_DEF)); then \
	  echo "$(ECO_FINAL_GDS) is up to date"; exit 0; fi; \
	rm -f $(ECO_FINAL_GDS); \
	$(ECO_MAKE) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_gds.log; exit 1; }; \
	test -f $(ECO_FINAL_GDS) || { echo "no $(ECO_FINAL_GDS)"; exit 1; }; \
	md5sum $(ECO_FINAL_DEF) > $(ECO_FINAL_GDS).md5

# The ECO's final netlist against the patched RTL, by the equivalence target of tools.mk with the 1.1
# synthesis stages as hints. The layout keeps the 1.0 names of registers whose cell kind changed in their
# name (u_regs.mtu[0]$_SDFFE_PP0P_ for the new u_regs.mtu[0]$_DFF_P_), and with those names eqcheck gave
# no answer after 19 minutes, so a copy of the netlist takes the new names. The proof does not rest on
# them, since eqcheck leaves the registers free rather than paired one to one.
ECO_EQUIV_NETLIST := $(ECO_DIR)/equiv_netlist.v

.PHONY: eco-equiv
eco-equiv: eco-final
	tclsh tools/rename_registers.tcl $(ECO_RESULTS)/6_final.v $(ECO_EQUIV_NETLIST) $(ECO_SCAN_DIR)/register_names.tsv
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(eco_rtl_files)" \
	  SORT_DEPTH=$(eco_sort_depth) EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) EQUIV_DIR=$(ECO_DIR)/equiv

# Bad inputs of the ECO's own checks, each run in the variant eco_case on the scan netlist of the last
# eco-layout. A case must stop the ECO with its line, and a run that writes 6_1_fill.odb fails the target.
ECO_CASES := tests/cases/eco_clock_sink_moved.tcl:FLW-0998 tests/cases/eco_chain_broken.tcl:FLW-0976
ECO_CASE_RESULTS := $(PNR_DIR)/results/asap7/schio_fhs/eco_case
ECO_CASE_LOGS := $(PNR_DIR)/logs/asap7/schio_fhs/eco_case

.PHONY: eco-layout-cases
eco-layout-cases: eco-layout
	@for case in $(ECO_CASES); do \
	  file=$${case%%:*}; line=$${case##*:}; \
	  rm -rf $(ECO_CASE_RESULTS) $(ECO_CASE_LOGS); mkdir -p $(ECO_CASE_RESULTS); \
	  cp $(ECO_RESULTS)/6_0_start.odb $(ECO_RESULTS)/6_0_start.sdc $(ECO_CASE_RESULTS)/; \
	  $(ECO_MAKE) FLOW_VARIANT=eco_case ECO_EDIT=$(CURDIR)/$$file \
	    run RUN_SCRIPT=$(CURDIR)/eco/layout.tcl RUN_LOG_NAME_STEM=6_1_eco > /dev/null; \
	  if [ -f $(ECO_CASE_RESULTS)/6_1_fill.odb ]; then echo "$$file: passed, but must fail"; exit 1; fi; \
	  if ! grep -q "$$line" $(ECO_CASE_LOGS)/6_1_eco.log; then \
	    echo "$$file: failed without $$line"; tail -n 5 $(ECO_CASE_LOGS)/6_1_eco.log; exit 1; fi; \
	  echo "$$file: rejected as it must be"; grep -E "^case:|$$line" $(ECO_CASE_LOGS)/6_1_eco.log; \
	done
