# Clock tree settings of schio_fhs

export PRE_CTS_TCL = $(LAYOUT_DIR)/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Timing repair runs in the hook after the offsets, once the port budgets
# have been read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_offsets.tcl
export LAYOUT_SDC = $(SDC_FILE)

# A block's hold reads 4 to 6 ps worse in flat timing at the top level than
# alone, so repair keeps 10 ps in hand
export HOLD_SLACK_MARGIN = 10

# Repair on the built tree works on every path under this setup slack at
# the slow corner. Without it the margin left at the end varied by 50 ps
# between rebuilds that changed only the clock offsets.
export SETUP_SLACK_MARGIN = 130

# Scheduled offsets at the slow and fast corners, in ps before the mean
# arrival at the flops, from the skew plan that the clock check also reads
SKEW_PLAN = $(LAYOUT_DIR)/skew_plan.csv
export CLOCK_OFFSET_MEMORIES := $(shell awk -F, '$$1 == "memories" {print $$3}' $(SKEW_PLAN))
export CLOCK_OFFSET_MEMORIES_EAST := $(shell awk -F, '$$1 == "memories_east" {print $$3}' $(SKEW_PLAN))
export CLOCK_OFFSET_INSERT_KEY := $(shell awk -F, '$$1 == "insert_key" {print $$3}' $(SKEW_PLAN))
export CLOCK_OFFSET_MEMORIES_FAST := $(shell awk -F, '$$1 == "memories" {print $$4}' $(SKEW_PLAN))
export CLOCK_OFFSET_MEMORIES_EAST_FAST := $(shell awk -F, '$$1 == "memories_east" {print $$4}' $(SKEW_PLAN))
export CLOCK_OFFSET_INSERT_KEY_FAST := $(shell awk -F, '$$1 == "insert_key" {print $$4}' $(SKEW_PLAN))

# The memories of the plan's memories_east row. A memory's clock gate adds
# about 60 ps to its feed, so that the feeds that cross the die from the
# clock port no longer reach the 100 ps of the others.
export CLOCK_OFFSET_EAST_GROUPS = u_desc_bank2 u_desc_bank3 u_count_mem u_header_mem

# Once routed and extracted, the memory feeds came out up to 9 ps later
# against the flops than placed. The tree aims this much further early, and
# the ECO trims what is left by threshold swaps.
export CLOCK_OFFSET_ALLOWANCE = 6

# The clock port is on the west edge and the counter and header memories at
# the east end of the bank row, so their feeds must cross the die ahead of
# the tree. SLVT buffers make that possible.
export CLOCK_OFFSET_BUFFER = BUFx16f_ASAP7_75t_SL

# The insert-key registers sit inside the core logic, so their feed can
# start from a tree net nearby. It is built of the tree's own buffers, and
# a long feed of SLVT buffers does not scale with the tree between corners.
# On the smaller die the tree's early nets, the only ones that can feed them,
# stand 42 to 58 um from the registers, past the 40 um that the larger one
# needed.
export CLOCK_OFFSET_KEY_BUFFER = $(firstword $(CTS_BUF_LIST))
export CLOCK_OFFSET_KEY_REACH = 60

# Clock gate of a memory, which drives the memory's clock pin (25 fF) and
# stands in its offset feed
export CLOCK_GATE_MEMORY_CELL = ICGx5_ASAP7_75t_SL

# Buffer for a port that placement or repair left without one
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# Hold buffers carry this name, which the clock report counts
export HOLD_BUFFER_PATTERN = hold*
