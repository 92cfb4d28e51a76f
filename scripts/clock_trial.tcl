# Tree stage of a trial of the clk tree (flow/clock_plan.mk): balance the
# plan's cells level by level, then report the figures. No timing repair.

source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/balance_taps.tcl
source $::env(PROJECT_ROOT)/scripts/clock_trial_common.tcl

set report $::env(REPORTS_DIR)/clock_trial.rpt
file delete $report
trial_report "Tree stage, before balancing" $report
balance_plan
trial_report "Tree stage" $report
