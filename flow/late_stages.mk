# Layout settings after placement

# ---------------------------------------------------------------- cts

# Both modes are read again once the tree is built
export FLOW_DIR
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/blesbok_tcs_shift.sdc

# Channel branches, then the tree builder's own trees below them
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CHANNEL_CLOCK_BUFFER = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8

# The clk_div2 divider's own branch of the clk tree, fed from a tree net
# within DIVIDER_TAP_REACH um of the divider, and the buffer that takes its
# data loads off the clock path. The divider leads the clk registers so
# that clk_div2 meets them, but by 0.9 ns at most. In shift mode it is a
# port register of clk, which must arrive within 1.2 ns of their mean (3%
# of the 40 ns period) at the slow corner.
export DIVIDER_CLOCK_BUFFER = sg13g2_buf_4
export DIVIDER_DATA_BUFFER = sg13g2_buf_1
export DIVIDER_LEAD_LIMIT = 0.9
export DIVIDER_BRANCH_BUFFERS = 8
export DIVIDER_TAP_REACH = 300

# Repair after the tree in our own hook, on both modes
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# ---------------------------------------------------------------- route

# Both modes, per-layer capacity and antenna repair on the global routes
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.2 Metal3 0.15 Metal4 0.05 Metal5 0.05

# The tree's repair leaves setup met on estimated wires, and repairs on
# global routes added enough buffers to overflow the column's corners.
# The ECO repairs on extracted wires instead.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_check.tcl
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ---------------------------------------------------------------- eco and finish

export ECO_TCL = $(FLOW_DIR)/eco.tcl
export FINISH_TCL = $(FLOW_DIR)/finish.tcl
# With the vias at the LEF's resistance, the flow's extraction read the
# final-03 layout 0.03 ns more optimistic than sign-off's for setup at the
# slow corner and equal for hold at the fast one. The margins cover that
# gap and the changes of the ECO's own rerouting.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
