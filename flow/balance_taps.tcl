# Balancing of the clk tree's taps by measured arrival (floorplan notes,
# section Clocks)
#
# A clock gate is slower than the register taps' stage that it stands for,
# and the regions' wires differ, so the registers below the plan's cells
# come at different times. Level by level from the root, each cell of a
# level whose registers miss the aim by more than CLOCK_BALANCE_BAND is swapped for the
# drive, or the delay cell, that brings its registers nearest the aim, the
# CLOCK_BALANCE_QUANTILE of all taps' arrivals at the slow corner of the
# functional mode. A swap keeps the slew at the registers and gates that the
# cell drives within CLOCK_SINK_SLEW there, and at the tree's own cells
# within CLOCK_NODE_SLEW.

proc balance_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 778 "[$inst getName] has no output pin."
}

# Late arrival and slew of the rising clk edge at a pin in the slow scene
proc balance_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if { [regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] && [string is double -strict $late] } {
    return $late
  }
  return {}
}

# Register and macro clock pins below a net, through buffers, inverters
# and gates
proc balance_sinks { net } {
  set pins {}
  set queue [list $net]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        lappend queue [[balance_output $inst] getNet]
      } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif { [regexp {^sg13g2_(s?df|dll)} $master] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc balance_mean { pins } {
  set sum 0.0
  set count 0
  foreach iterm $pins {
    set arrival [balance_arrival [sta::db_to_sta_pin $iterm]]
    if { $arrival != {} } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : {} }]
}

proc balance_worst_slew { pins } {
  set worst 0.0
  foreach iterm $pins {
    set value [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if { [string is double -strict $value] } {
      set worst [expr { max($worst, $value) }]
    }
  }
  return $worst
}

proc balance_taps { label pattern samples } {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      set pins [balance_sinks [[balance_output $inst] getNet]]
      if { $pins == {} } {
        continue
      }
      set sample {}
      set step [expr { max(1, [llength $pins] / $samples) }]
      for { set index 0 } { $index < [llength $pins] } { incr index $step } {
        lappend sample [lindex $pins $index]
      }
      # Does the cell drive register clock pins itself?
      set direct 0
      foreach iterm [[[balance_output $inst] getNet] getITerms] {
        if { [$iterm isInputSignal] && [regexp {^sg13g2_(s?df|dll)} [[[$iterm getInst] getMaster] getName]] } {
          set direct 1
        }
      }
      lappend taps [list $inst $sample $direct]
    }
  }
  if { $taps == {} } {
    utl::error FLW 777 "No taps of the clock plan to balance."
  }
  set arrivals {}
  foreach tap $taps {
    lappend arrivals [balance_mean [lindex $tap 1]]
  }
  set sorted [lsort -real [lsearch -all -inline -not -exact $arrivals {}]]
  if { $sorted == {} } {
    utl::error FLW 777 "No register below the plan's taps has an arrival of clk."
  }
  set aim [lindex $sorted [expr { int($::env(CLOCK_BALANCE_QUANTILE) * ([llength $sorted] - 1)) }]]
  set band $::env(CLOCK_BALANCE_BAND)
  set slew_limit $::env(CLOCK_SINK_SLEW)
  set node_limit $::env(CLOCK_NODE_SLEW)
  set buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 \
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set inverters {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1}
  set swapped 0
  foreach tap $taps arrival $arrivals {
    lassign $tap inst sample direct
    if { $arrival == {} || abs($arrival - $aim) <= $band } {
      continue
    }
    # The cell's own loads, registers and gates apart from the tree's cells,
    # whose slew the swap must keep within the limits
    set sinks {}
    set nodes {}
    foreach iterm [[[balance_output $inst] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        if { [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]] } {
          lappend nodes $iterm
        } else {
          lappend sinks $iterm
        }
      }
    }
    set choices [expr { [regexp {^sg13g2_inv_} [[$inst getMaster] getName]] ? $inverters : $buffers }]
    set before [[$inst getMaster] getName]
    set best $before
    set best_error [expr { abs($arrival - $aim) }]
    set cell [sta::db_to_sta_inst $inst]
    unset_dont_touch $cell
    foreach master $choices {
      replace_cell $cell $master
      set now [balance_mean $sample]
      if { $now == {} } {
        utl::error FLW 779 "No arrival of clk below [$inst getName] with $master."
      }
      if { [balance_worst_slew $sinks] > $slew_limit || [balance_worst_slew $nodes] > $node_limit } {
        continue
      }
      if { abs($now - $aim) < $best_error } {
        set best $master
        set best_error [expr { abs($now - $aim) }]
      }
      if { $now > $aim + $band } {
        break
      }
    }
    replace_cell $cell $best
    set_dont_touch $cell
    if { $best != $before } {
      incr swapped
    }
  }
  set after {}
  foreach tap $taps {
    lappend after [balance_mean [lindex $tap 1]]
  }
  set after [lsort -real [lsearch -all -inline -not -exact $after {}]]
  puts [format "%s: %d taps from %.3f to %.3f ns, aim %.3f ns, %d swapped, now %.3f to %.3f ns" \
    $label [llength $taps] [lindex $sorted 0] [lindex $sorted end] $aim $swapped [lindex $after 0] [lindex $after end]]
  return $swapped
}

# Hang late branches higher: a branch driver whose registers come more than
# CLOCK_REHANG_LATE ns after the aim moves from its parent node's output to
# the output of the node above, skipping a driver and a node, two inverters,
# so that its polarity holds. The node above must have room under the
# fan-out limit.
proc balance_rehang { label level } {
  set block [ord::get_db_block]
  set drivers {}
  foreach inst [$block getInsts] {
    if { [regexp "^clock_driver_${level}_\[0-9\]+\$" [$inst getName]] } {
      set pins [balance_sinks [[balance_output $inst] getNet]]
      set sample {}
      set step [expr { max(1, [llength $pins] / 12) }]
      for { set index 0 } { $index < [llength $pins] } { incr index $step } {
        lappend sample [lindex $pins $index]
      }
      if { $sample != {} } {
        lappend drivers [list $inst $sample [balance_mean $sample]]
      }
    }
  }
  if { $drivers == {} } {
    return 0
  }
  set sorted [lsort -real [lmap item $drivers { lindex $item 2 }]]
  set aim [lindex $sorted [expr { int($::env(CLOCK_BALANCE_QUANTILE) * ([llength $sorted] - 1)) }]]
  set moved 0
  foreach item [lsort -real -decreasing -index 2 $drivers] {
    lassign $item inst sample arrival
    if { $arrival <= $aim + $::env(CLOCK_REHANG_LATE) } {
      break
    }
    # Parent node, its driver, and the node above that
    set input [[$inst findITerm A] getNet]
    set node [[lindex [lmap it [$input getITerms] { expr { [$it isOutputSignal] ? $it : [continue] } }] 0] getInst]
    set node_input [[$node findITerm A] getNet]
    set parent_driver [[lindex [lmap it [$node_input getITerms] { expr { [$it isOutputSignal] ? $it : [continue] } }] 0] getInst]
    if { ![string match clock_driver_* [$parent_driver getName]] } {
      continue
    }
    set above [[$parent_driver findITerm A] getNet]
    set loads 0
    foreach it [$above getITerms] {
      if { [$it isInputSignal] } {
        incr loads
      }
    }
    if { $loads >= $::env(CTS_CLUSTER_SIZE) } {
      continue
    }
    set pin [$inst findITerm A]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $above
    estimate_parasitics -placement
    set now [balance_mean $sample]
    if { $now < $aim - $::env(CLOCK_BALANCE_BAND) * 4 || $now >= $arrival } {
      $pin disconnect
      $pin connect $input
      estimate_parasitics -placement
      $inst setDoNotTouch 1
      continue
    }
    $inst setDoNotTouch 1
    incr moved
    puts [format "%s: %s from %s to %s, its registers from %.3f to %.3f ns" $label [$inst getName] \
      [$input getName] [$above getName] $arrival $now]
  }
  puts [format "%s: %d drivers at level %d, aim %.3f ns, %d hung higher" $label [llength $drivers] $level $aim $moved]
  return $moved
}

# Hang late loads of the hubs higher: a gate or tap on a hub whose
# registers come more than CLOCK_REHANG_LATE ns after the aim moves to the
# net that feeds the hub's driver, two inverters up, where that net has
# room, if its registers then come nearer the aim
proc balance_rehang_loads { label level } {
  set block [ord::get_db_block]
  set loads {}
  foreach inst [$block getInsts] {
    if { ![regexp "^clock_branch_${level}_\[0-9\]+\$" [$inst getName]] } {
      continue
    }
    set hub_net [[balance_output $inst] getNet]
    foreach iterm [$hub_net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [regexp {^sg13g2_s?lgcp_} $master] } {
        set pins [balance_sinks [[$load findITerm GCLK] getNet]]
      } elseif { [regexp {^clock_(gate|register)_tap_} [$load getName]] } {
        set pins [balance_sinks [[balance_output $load] getNet]]
      } else {
        continue
      }
      set sample {}
      set step [expr { max(1, [llength $pins] / 8) }]
      for { set index 0 } { $index < [llength $pins] } { incr index $step } {
        lappend sample [lindex $pins $index]
      }
      if { $sample != {} } {
        lappend loads [list $iterm $inst $sample [balance_mean $sample]]
      }
    }
  }
  if { $loads == {} } {
    return 0
  }
  set sorted [lsort -real [lmap item $loads { lindex $item 3 }]]
  set aim [lindex $sorted [expr { int($::env(CLOCK_BALANCE_QUANTILE) * ([llength $sorted] - 1)) }]]
  set moved 0
  foreach item [lsort -real -decreasing -index 3 $loads] {
    lassign $item iterm hub sample arrival
    if { $arrival <= $aim + $::env(CLOCK_REHANG_LATE) } {
      break
    }
    set hub_input [[$hub findITerm A] getNet]
    set driver {}
    foreach it [$hub_input getITerms] {
      if { [$it isOutputSignal] } {
        set driver [$it getInst]
      }
    }
    if { $driver == {} || ![string match clock_driver_* [$driver getName]] } {
      continue
    }
    set above [[$driver findITerm A] getNet]
    set count 0
    foreach it [$above getITerms] {
      if { [$it isInputSignal] } {
        incr count
      }
    }
    if { $count >= $::env(CTS_CLUSTER_SIZE) } {
      continue
    }
    set load [$iterm getInst]
    set old_net [$iterm getNet]
    set touch [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $above
    estimate_parasitics -placement
    set now [balance_mean $sample]
    if { abs($now - $aim) >= abs($arrival - $aim) } {
      $iterm disconnect
      $iterm connect $old_net
      estimate_parasitics -placement
      $load setDoNotTouch $touch
      continue
    }
    $load setDoNotTouch $touch
    incr moved
    puts [format "%s: %s from %s to %s, its registers from %.3f to %.3f ns" $label \
      [string map {\\ {}} [$load getName]] [$old_net getName] [$above getName] $arrival $now]
  }
  puts [format "%s: %d loads of the hubs, aim %.3f ns, %d hung higher" $label [llength $loads] $aim $moved]
  return $moved
}

# The whole balancing of the plan's tree: late branches hang higher where
# the plan has branch drivers and rehang is asked, then each level's cells,
# from the root down. Returns the count of cells swapped.
proc balance_plan { { rehang 1 } } {
  set swapped 0
  if { $rehang && $::env(CLOCK_REHANG_LATE) > 0 } {
    balance_rehang "Hang higher, level 1" 1
    balance_rehang "Hang higher, level 2" 2
    balance_rehang_loads "Hang higher, loads of the hubs" [expr { $::env(CLOCK_LEVELS) - 1 }]
  }
  set steps {
    "Level 1" {^clock_branch_0_[0-9]+$} 40
    "Level 2" {^clock_branch_1_[0-9]+$} 24
    "Level 3" {^clock_branch_2_[0-9]+$} 12
    "Level 4" {^clock_branch_3_[0-9]+$} 12
    "Taps" {^clock_(register|gate|macro)_tap_[0-9]+$} 8
    "Gate buffers" {^clock_gate_buffer_[0-9]+$} 6
    "Register feeds" {^clock_leaf_feed_[0-9]+$} 8
    "Taps again" {^clock_(register|gate)_tap_[0-9]+$} 8
    "Leaves" {^clock_(gate_)?leaf_[0-9]+$} 7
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
      incr swapped [balance_taps "Balance, [string tolower $label]" $pattern $samples]
    }
  }
  return $swapped
}
