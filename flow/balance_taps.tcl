# Balancing of the clock plan's taps

# Balance the plan's taps. The gates that the gate taps drive are slower
# than the tree builder's level below a register tap, and the regions' wire
# differs, so the taps' registers come at different times. Each tap that
# misses the aim by more than CLOCK_BALANCE_BAND is swapped for the cell that
# brings it nearest the aim, the median arrival of the gate taps. Register
# taps may take a stronger or a weaker buffer or a delay cell; gate taps keep
# a strong edge, since a slow edge at a gate's clock pin adds to its own
# delay.
proc tap_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 778 "[$inst getName] has no output pin."
}

# Late arrival of the rising clk edge at a pin in the slow scene
proc tap_pin_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if { [regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] && [string is double -strict $late] } {
    return $late
  }
  return {}
}

proc tap_registers { net } {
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
      if { [regexp {^sg13g2_(buf|inv)_} $master] } {
        lappend queue [[tap_output $inst] getNet]
      } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif { [regexp {^sg13g2_(s?df|dll)} $master] || [string match RM_* $master] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc tap_arrival { pins } {
  set sum 0.0
  set count 0
  foreach iterm $pins {
    set arrival [tap_pin_arrival [sta::db_to_sta_pin $iterm]]
    if { $arrival != {} } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : {} }]
}

proc balance_taps { label } {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^clk_(gate_)?tap_[0-9]+$} [$inst getName]] } {
      set pins [tap_registers [[tap_output $inst] getNet]]
      set sample {}
      set step [expr { max(1, [llength $pins] / 6) }]
      for { set index 0 } { $index < [llength $pins] } { incr index $step } {
        lappend sample [lindex $pins $index]
      }
      lappend taps [list $inst $sample [string match clk_gate_tap_* [$inst getName]]]
    }
  }
  if { $taps == {} } {
    puts "$label: no taps of the plan"
    return 0
  }
  set arrivals {}
  set gated {}
  foreach tap $taps {
    set arrival [tap_arrival [lindex $tap 1]]
    lappend arrivals $arrival
    if { [lindex $tap 2] && $arrival != {} } {
      lappend gated $arrival
    }
  }
  set sorted [lsort -real [lsearch -all -inline -not -exact $arrivals {}]]
  if { $sorted == {} } {
    utl::error FLW 777 "No register below the plan's taps has an arrival of clk."
  }
  if { $gated == {} } {
    set gated $sorted
  }
  set gated [lsort -real $gated]
  set aim [lindex $gated [expr { [llength $gated] / 2 }]]
  set band $::env(CLOCK_BALANCE_BAND)
  set buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 \
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set inverters {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1}
  set swapped 0
  foreach tap $taps arrival $arrivals {
    lassign $tap inst sample is_gate
    if { $arrival == {} || abs($arrival - $aim) <= $band } {
      continue
    }
    set choices [expr { [regexp {^sg13g2_inv_} [[$inst getMaster] getName]] ? $inverters : $buffers }]
    if { $is_gate } {
      set choices [lrange $choices 0 1]
    }
    set before [[$inst getMaster] getName]
    set best $before
    set best_error [expr { abs($arrival - $aim) }]
    set cell [sta::db_to_sta_inst $inst]
    unset_dont_touch $cell
    foreach master $choices {
      replace_cell $cell $master
      set now [tap_arrival $sample]
      if { $now == {} } {
        utl::error FLW 779 "No arrival of clk below [$inst getName] with $master."
      }
      if { abs($now - $aim) < $best_error } {
        set best $master
        set best_error [expr { abs($now - $aim) }]
      }
      if { $now > $aim } {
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
    lappend after [tap_arrival [lindex $tap 1]]
  }
  set ranked {}
  foreach tap $taps arrival $after {
    if { $arrival != {} } {
      lappend ranked [list $arrival [[lindex $tap 0] getName] [[[lindex $tap 0] getMaster] getName] \
        [llength [lindex $tap 1]]]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
    puts [format "%s: late tap %s (%s) at %.3f ns" $label [lindex $item 1] [lindex $item 2] [lindex $item 0]]
  }
  set after [lsort -real [lsearch -all -inline -not -exact $after {}]]
  puts [format "%s: %d taps from %.3f to %.3f ns, aim %.3f ns, %d swapped, now %.3f to %.3f ns" \
    $label [llength $taps] [lindex $sorted 0] [lindex $sorted end] $aim $swapped [lindex $after 0] [lindex $after end]]
  return $swapped
}
