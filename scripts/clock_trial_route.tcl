# Global routing of a trial of the clk tree (flow/clock_plan.mk): the
# figures on the global routes. No timing repair.

source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -global_routing
source $::env(PROJECT_ROOT)/scripts/clock_trial_common.tcl
trial_report "Global route" $::env(REPORTS_DIR)/clock_trial.rpt
