# Layout settings for trials of the clk tree of the plan (floorplan notes,
# section Clocks, "Plan of the clk tree"), which `make clock-trial` builds
# on the placed layout: the tree with the settings of late_stages.mk, or
# those that CLOCK_TRIAL_SETTINGS changes, balanced and measured at the
# tree stage, then globally routed and measured there.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Measure the tree once it is built, and again at global routing; no timing
# repair runs in a trial
export POST_CTS_TCL = $(PROJECT_ROOT)/scripts/clock_trial.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/scripts/clock_trial_route.tcl
