# Layout settings for trials of the clk tree of the plan (floorplan notes,
# section Clocks, "Plan of the clk tree"), which `make clock-trial` builds
# on the placed layout: the plan's tree with the settings below, or those
# that CLOCK_TRIAL_SETTINGS changes, balanced and measured at the tree
# stage, then globally routed and measured there. The release's layout
# keeps the tree settings of late_stages.mk.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The clk tree of the plan in place of the channel branches and the tree
# builder's tree, which builds only the trees below the other clocks' test
# multiplexers. These are the settings of structure 4 (run clock-03).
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


# Measure the tree once it is built, and again at global routing; no timing
# repair runs in a trial
export POST_CTS_TCL = $(PROJECT_ROOT)/scripts/clock_trial.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/scripts/clock_trial_route.tcl
