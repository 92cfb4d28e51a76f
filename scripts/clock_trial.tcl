# Tree stage of a trial of the clk tree (flow/clock_plan.mk): balance the
# plan's cells level by level, then report the figures. No timing repair.

source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/balance_taps.tcl
source $::env(PROJECT_ROOT)/scripts/clock_trial_common.tcl

set report $::env(REPORTS_DIR)/clock_trial.rpt
file delete $report
trial_report "Tree stage, before balancing" $report
set steps {
  "Level 1" {^clock_branch_0_[0-9]+$} 40
  "Level 2" {^clock_branch_1_[0-9]+$} 24
  "Level 3" {^clock_branch_2_[0-9]+$} 12
  "Level 4" {^clock_branch_3_[0-9]+$} 12
  "Taps" {^clock_(register|gate|macro)_tap_[0-9]+$} 8
  "Gate buffers" {^clock_gate_buffer_[0-9]+$} 6
  "Register feeds" {^clock_leaf_feed_[0-9]+$} 8
  "Taps again" {^clock_(register|gate)_tap_[0-9]+$} 8
}
# Late branches hang higher first, where the plan has branch drivers
if { $::env(CLOCK_REHANG_LATE) > 0 } {
  balance_rehang "Hang higher, level 1" 1
  balance_rehang "Hang higher, level 2" 2
  balance_rehang_loads "Hang higher, loads of the hubs" [expr { $::env(CLOCK_LEVELS) - 1 }]
}
foreach { label pattern samples } $steps {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      set found 1
      break
    }
  }
  if { $found } {
    balance_taps "Balance, [string tolower $label]" $pattern $samples
  }
}
trial_report "Tree stage" $report
