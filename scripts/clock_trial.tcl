# Clock trial, tree stage

# Load the modes and the balancing
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/balance_taps.tcl
source $::env(PROJECT_ROOT)/scripts/clock_trial_common.tcl

# Report before and after balancing
set report $::env(REPORTS_DIR)/clock_trial.rpt
file delete $report
trial_report "Tree stage, before balancing" $report
balance_plan
trial_report "Tree stage" $report
