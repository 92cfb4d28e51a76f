# Layout settings after placement

# ---------------------------------------------------------------- cts

# Both modes are read again once the tree is built
export FLOW_DIR
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/blesbok_tcs_shift.sdc

# The clk tree of the plan (floorplan notes, section Clocks, "Plan of the
# clk tree"), balanced by measured arrival in the repair hook; the tree
# builder builds only the trees below the other clocks' test multiplexers.
# Every net drives at most CTS_CLUSTER_SIZE pins, the kit's fan-out limit,
# and a leaf CLOCK_LEAF_SINKS registers, so that each leaf has room for one
# spare flop.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_plan.tcl
export CLOCK_TRUNK_INVERTER = sg13g2_inv_16
export CLOCK_TRUNK_SPACING = 400
export CLOCK_BRANCH_INVERTER = sg13g2_inv_16
export CLOCK_TAP_BUFFER = sg13g2_buf_8
export CLOCK_TAP_INVERTER = sg13g2_inv_8
export CLOCK_LEAF_BUFFER = sg13g2_buf_4
export CLOCK_GATE_BUFFER = sg13g2_buf_4
# Each cell of the plan takes the smallest drive whose share of this load
# (fF for a drive of one) covers its pins and wire
export CLOCK_DRIVE_LOAD = 12
export CLOCK_LEVELS = 3
# A driver of its own at the parent for each branch wire (1), or none (0)
export CLOCK_BRANCH_DRIVERS = 1
export CLOCK_LEAF_SINKS = 7
# The registers of a leaf behind a gate span at most this many um,
# half-perimeter, where the gate's buffer has room for more leaves
export CLOCK_GROUP_SPAN = 600
# A gate with at most CLOCK_GATE_DIRECT_SINKS registers in a box of at most
# CLOCK_GATE_DIRECT_SPAN um half-perimeter drives them through one level of
# the plan's buffers, a larger one through two, and one over
# CLOCK_GATE_SPINE_SPAN through three (spine buffers of
# CLOCK_GATE_SPINE_LEAVES leaves each)
export CLOCK_GATE_DIRECT_SINKS = 16
export CLOCK_GATE_DIRECT_SPAN = 150
export CLOCK_GATE_SPINE_SPAN = 100000
export CLOCK_GATE_SPINE_LEAVES = 3
# Where the gates hang: "upper" puts each gate's tap as many levels above
# the registers' taps as it has levels of buffers behind it; "hub" puts
# every gate at the hubs, with a second buffer stage for the free registers
export CLOCK_GATE_PLACE = hub
export CLOCK_MACRO_LEAD = 1
# Macro clock pins on one macro tap
export CLOCK_MACRO_TAP_PINS = 2
# Balancing by measured arrival (flow/balance_taps.tcl)
export CLOCK_BALANCE_QUANTILE = 0.75
export CLOCK_BALANCE_BAND = 0.03
export CLOCK_SINK_SLEW = 0.13
export CLOCK_NODE_SLEW = 0.25
# Branches later than the aim by this many ns hang a level higher (0: off)
export CLOCK_REHANG_LATE = 0.05

# Buffers that split a clock net above the fan-out limit after the tree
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
# Balance the clk tree again on the extracted wires before the repairs
export CLOCK_ECO_BALANCE = 1
export FINISH_TCL = $(FLOW_DIR)/finish.tcl
# With the vias at the LEF's resistance, the flow's extraction read the
# final-03 layout 0.03 ns more optimistic than sign-off's for setup at the
# slow corner and equal for hold at the fast one. The margins cover that
# gap and the changes of the ECO's own rerouting.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
