# Clock tap balancing

# Output pin of a tree cell
proc balance_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 778 "[$inst getName] has no output pin."
}

# Late arrival of the rising clk edge in the slow scene
proc balance_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if { [regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] && [string is double -strict $late] } {
    return $late
  }
  return {}
}

# Register clock pins below a net, through buffers and gates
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

# Mean arrival over the pins that have one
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

# Worst slew over pins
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

# Swap taps toward the aim arrival
proc balance_taps { label pattern samples } {
  set block [ord::get_db_block]
  # Sample the registers below each tap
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
      lappend taps [list $inst $sample]
    }
  }
  if { $taps == {} } {
    utl::error FLW 777 "No taps of the clock plan to balance."
  }

  # Aim and limits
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
    lassign $tap inst sample
    if { $arrival == {} || abs($arrival - $aim) <= $band } {
      continue
    }
    # Split the loads into registers and tree cells, each with its slew limit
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
    # Try drives from strong to weak, then delay cells, keeping the nearest
    # within the slew limits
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

  # Measure again and report
  set after {}
  foreach tap $taps {
    lappend after [balance_mean [lindex $tap 1]]
  }
  set after [lsort -real [lsearch -all -inline -not -exact $after {}]]
  puts [format "%s: %d taps from %.3f to %.3f ns, aim %.3f ns, %d swapped, now %.3f to %.3f ns" \
    $label [llength $taps] [lindex $sorted 0] [lindex $sorted end] $aim $swapped [lindex $after 0] [lindex $after end]]
  return $swapped
}

# Hang late branch drivers higher
# Move a driver whose registers come CLOCK_REHANG_LATE ns past the aim to the
# node above its parent. Skipping a node and its driver, two inverters, keeps
# the polarity.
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
    # Find the parent node, its driver and the net above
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

    # Move the driver, and undo the move if it overshoots or gains nothing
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

# Hang late hub loads higher
# Move a late gate or tap on a hub to the net that feeds the hub's driver.
# Going two inverters up keeps the polarity.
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

    # Find the hub's driver and the net above it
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

    # Move the load, and undo the move unless it comes nearer the aim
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

# Balance the whole tree
# Rehang late branches first where asked, then swap cells level by level from
# the root.
proc balance_plan { { rehang 1 } } {
  set swapped 0
  if { $rehang && $::env(CLOCK_REHANG_LATE) > 0 } {
    balance_rehang "Hang higher, level 1" 1
    balance_rehang "Hang higher, level 2" 2
    balance_rehang_loads "Hang higher, loads of the hubs" [expr { $::env(CLOCK_LEVELS) - 1 }]
  }

  # Cell names and sample sizes by level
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

  # Skip levels that the tree does not have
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
