# Synthesis (gatesyn) and equivalence (eqcheck)

comma := ,
space := $(subst ,, )

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner standard cells of the threshold flavours given (R, L, SL)
VT_NAME_R := RVT
VT_NAME_L := LVT
VT_NAME_SL := SLVT
cell_libs = $(foreach vt,$(1),\
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_SS_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(VT_NAME_$(vt))_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(VT_NAME_$(vt))_SS_nldm_211120.lib.gz)

SYNTH_VT ?= R L
SYNTH_CELL_LIBS := $(call cell_libs,$(SYNTH_VT))
SYNTH_MEMORY_LIBS := $(foreach memory,$(MEMORIES),$(ASAP7_LIBS)/$(memory).lib)
SYNTH_THREADS ?= 8

# Synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/schio_fhs.v

$(SYNTH_NETLIST): tools/synth.tcl constraints/schio_fhs_flow.sdc $(RTL_FILES) $(SYNTH_DIR)/sort_depth.$(SORT_DEPTH)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SORT_DEPTH=$(SORT_DEPTH) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MEMORY_LIBS="$(SYNTH_MEMORY_LIBS)" RTL_FILES="$(RTL_FILES)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# A change of SORT_DEPTH alone must rebuild the netlist
$(SYNTH_DIR)/sort_depth.$(SORT_DEPTH):
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/sort_depth.*
	touch $@

# Equivalence
# The stages of the synthesis guide the proof, also of a later netlist of the layout.
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the real
# folder of build/equiv with its inputs in a folder below. Scan is compared in functional use: scan_en is
# held at 0 and the scan outputs, which the layout rewires, are taken off both designs. Where the RTL
# leaves a value unknown (findings.txt lists each place), synthesis may fill in either value, so an x of
# the reference matches any value of the netlist.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := build/equiv
EQUIV_WALL_S ?= 3600

# The layout may also use SLVT cells
EQUIV_LIBS := $(call cell_libs,R L SL) $(SYNTH_MEMORY_LIBS)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top schio_fhs -G SORT_DEPTH=$(SORT_DEPTH) --ignore-assertions \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -n 30 $(EQUIV_DIR)/ref.log; exit 1)
	tclsh tools/drop_outputs.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'schio_fhs'"; \
	  echo "verilog_design2_top: 'schio_fhs'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, cfg_clk, air_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 20 run.log; exit $$status
