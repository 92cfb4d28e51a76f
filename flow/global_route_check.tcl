# Antennas and overflow on the global routes

# Repair antennas with margin, since detailed routing lengthens some nets
# beyond their global routes
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
detailed_placement
check_placement -verbose
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
puts "Global route: $antennas antenna violations left"

# Count the gcell edges that a congestion report lists
proc overflow_edges { report } {
  if { ![file exists $report] } {
    return 0
  }
  set stream [open $report]
  set count [regexp -all {violation type: (Horizontal|Vertical) congestion} [read $stream]]
  close $stream
  return $count
}

# Route again after the antenna repair and stop before detailed routing if
# any gcell edge is short of tracks. Edges that only use tracks of the share
# held back for detailed routing are counted and listed, and are left to
# it: they lie where a macro edge cuts a gcell, which keeps few tracks.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $report
set overflow [overflow_edges $report]
# The stage's log is written as 5_1_grt.tmp.log until the stage ends
set short [global_route_shortfall $::env(LOG_DIR)/5_1_grt.tmp.log]
puts "Global route: $overflow gcell edges over their adjusted capacity, $short short of tracks"
if { $short > 0 } {
  utl::error FLW 780 "Global routing left $short gcell edges short of tracks, listed in $report."
}
