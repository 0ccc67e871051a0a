# Layout settings of schio_fhs for OpenROAD-flow-scripts, ASAP7

LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = schio_fhs
export DESIGN_NICKNAME = schio_fhs
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/schio_fhs.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/schio_fhs_flow.sdc

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORIES = fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28
MEMORY_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# The platform assigns its own list after this file is read, so ours is an
# override. DFFHQx4 has no scan equivalent and must not come back in repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*

# Floorplan, derived in the layout section of tools/README.rst
export DIE_AREA = 0 0 210.6 105.3
export CORE_AREA = 4.32 2.16 206.28 103.14
export FOOTPRINT_TCL = $(LAYOUT_DIR)/pins.tcl
export PIN_TABLE = $(LAYOUT_DIR)/pins.csv
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export TAPCELL_TCL = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/floorplan_write.tcl

# Signal layers, with M8 and M9 left to the supply mesh
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Scan, swapped before the first placement and stitched after it. cfg_clk
# is core_clk over two, so a register between the two is no synchronizer.
export SCAN_SYNCHRONOUS_CLOCKS = core_clk cfg_clk
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk air_clk
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(LAYOUT_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/place_write.tcl

# Spare cells for metal-only changes, added once the cells have a global
# place: one group at the centre of each tile of a 13 by 8 grid over the
# core, where that point lies on a row. Every input is tied low.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/spares.tcl
export SPARE_TILES = 13 8
export SPARE_GROUP = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R L

# Clock tree, routing and finishing. Each stage group has its own file, so that
# a change there restarts the flow at that group and not at the floorplan.
include $(LAYOUT_DIR)/cts.mk
include $(LAYOUT_DIR)/route.mk
