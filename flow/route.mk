# Routing and finishing settings of schio_fhs

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/route_report.tcl

# ECO on the extracted layout. Hold is repaired, to the repair's own margin,
# wherever less than this is left. Flat timing at the top reads hold 4 to 6
# ps worse than the block alone, and the fast-corner hold margin is what
# every later ECO has to spend, so the ECO keeps the margin of the tree's
# repair.
export ECO_HOLD_TARGET = 10

# cfg_clk that the top may bring early or late against core_clk, in ps. With
# the repair's 10 ps on top, the paths between the clocks keep more hold than
# the 37.4 / 25.1 ps that releases 2.0 and 2.1 allowed, where the smaller die
# alone left 30.4 ps for an early cfg_clk.
export ECO_CFG_SKEW = 30

# Final report on the extracted layout
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_report.tcl

# The kit ships no layout for any of the memories, the fakeregfile included
export GDS_ALLOW_EMPTY = fake.*
