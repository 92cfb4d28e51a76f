# Clock trial, global route

source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -global_routing
source $::env(PROJECT_ROOT)/scripts/clock_trial_common.tcl

# Report on the global routes
trial_report "Global route" $::env(REPORTS_DIR)/clock_trial.rpt
