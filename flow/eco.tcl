# Timing and antenna ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(LAYOUT_SETTINGS_TCL)
source $::env(FLOW_DIR)/modes.tcl
set scenes {slow fast shift_slow shift_fast}

# Count the limit violations of one kind inside the core. The ports and
# the pads' outside pins are left out: their nets end on the bond pads,
# whose metal and board load no layout change can take off.
proc limit_violations { kind } {
  set file [file join $::env(REPORTS_DIR) eco_limits.txt]
  report_check_types $kind -violators > $file
  set stream [open $file]
  set count 0
  foreach line [split [read $stream] "\n"] {
    set pin [lindex $line 0]
    if { [string match *VIOLATED* $line] && [string match */* $pin] && ![string match pad_* $pin] } {
      incr count
    }
  }
  close $stream
  return $count
}

# Run a repair or a count with the test-mode select free. Case analysis holds
# it constant in both modes, which hides the slew of its long net to the
# clock and reset multiplexers, while sign-off judges that slew in every mode.
proc with_test_mode_free { body } {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports test_mode]
  }
  set result [uplevel 1 $body]
  set_mode func
  set_case_analysis 0 [get_ports test_mode]
  set_mode shift
  set_case_analysis 1 [get_ports test_mode]
  set_mode func
  return $result
}

# Read what the ECO has to mend in every scene
proc violations { label } {
  upvar scenes scenes
  set line "$label:"
  set setup_misses 0
  set hold_misses 0
  foreach scene $scenes {
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    append line [format " %s setup %.3f hold %.3f," $scene $setup $hold]
    if { $setup < $::env(ECO_SETUP_MARGIN) } {
      incr setup_misses
    }
    if { $hold < $::env(ECO_HOLD_MARGIN) } {
      incr hold_misses
    }
  }
  set limits 0
  foreach kind {-max_slew -max_capacitance -max_fanout} {
    incr limits [with_test_mode_free { limit_violations $kind }]
  }
  set antennas [check_antennas]
  append line " limits $limits, antennas $antennas"
  puts $line
  return [list $setup_misses $hold_misses $limits $antennas]
}

extract_routed_wires $::env(ROUTED_RCX_RULES) $::env(RESULTS_DIR)/5_4_eco_before.spef
lassign [violations "ECO before"] setup_misses hold_misses limits antennas

# Repair only what misses, since each repair also reworks paths that meet:
# a setup repair with nothing to mend still takes out buffers, hold cells
# among them. Then place and route the changes incrementally.
if { $setup_misses + $hold_misses + $limits + $antennas == 0 } {
  puts "ECO: nothing to mend"
} else {
  global_route -start_incremental
  # Keep 3% of each limit in hand, since rerouting moves slews a little:
  # the SRAMs' 0.38 ns at the fast corner was broken by 0.8 ps after it
  if { $limits > 0 } {
    with_test_mode_free { repair_design -slew_margin 3 -cap_margin 3 }

    # Count the misses again, since the limit repair also resizes and
    # buffers cells on short paths, which took 26 ps of hold at the fast
    # corner below the margin
    lassign [violations "ECO after the limits"] setup_misses hold_misses
  }
  if { $setup_misses > 0 } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  }
  if { $hold_misses > 0 } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    # Delay cells are slow to switch, and in front of a macro input they
    # broke its 0.6 ns slew limit: mend the limits once more, then the
    # hold that the faster edges lose
    with_test_mode_free { repair_design -slew_margin 3 -cap_margin 3 }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  if { [check_antennas] > 0 } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
  global_connect
  puts "ECO: repaired and routed again"
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
