# Clock trial figures

# Late arrival of the rising clk edge
proc trial_late { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if { [regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] && [string is double -strict $late] } {
    return $late
  }
  return {}
}

# Report clk arrivals, slews and tree cells
proc trial_report { label report } {
  set stream [open $report a]
  set block [ord::get_db_block]

  # Split register and macro clock pins
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if { [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }

  # Arrival spread at both corners
  foreach scene {slow fast} {
    set values {}
    set missing 0
    foreach pin $registers {
      set arrival [trial_late $pin $scene]
      if { $arrival == {} } {
        incr missing
      } else {
        lappend values [list $arrival [get_full_name $pin]]
      }
    }
    # Stop below 3000 pins rather than at all registers. Clk reaches the
    # other clocks' registers only through the test multiplexers, in shift.
    if { [llength $values] < 3000 } {
      utl::error FLW 795 "$label: clk reaches [llength $values] of [llength $registers] register clock pins in scene $scene."
    }
    set values [lsort -real -index 0 $values]
    set count [llength $values]
    set sum 0.0
    foreach value $values {
      set sum [expr { $sum + [lindex $value 0] }]
    }
    set line [format "%s %s: %d registers, mean %.3f, min %.3f, 1%% %.3f, 50%% %.3f, 99%% %.3f, max %.3f, spread %.3f ns" \
      $label $scene $count [expr { $sum / $count }] [lindex $values 0 0] \
      [lindex $values [expr { int(0.01 * ($count - 1)) }] 0] [lindex $values [expr { int(0.5 * ($count - 1)) }] 0] \
      [lindex $values [expr { int(0.99 * ($count - 1)) }] 0] [lindex $values end 0] \
      [expr { [lindex $values end 0] - [lindex $values 0 0] }]]
    puts $line
    puts $stream $line
    foreach value [concat [lrange $values 0 2] [lrange $values end-2 end]] {
      puts $stream "$label $scene register [lindex $value 1] [format %.3f [lindex $value 0]]"
    }
    foreach pin $macros {
      puts $stream [format "%s %s macro %s %.3f" $label $scene [get_full_name $pin] [trial_late $pin $scene]]
    }
  }

  # Worst clock-pin slew and pins over 150 ps
  set worst 0.0
  set slews {}
  foreach pin [concat $registers $macros] {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] } {
      set worst [expr { max($worst, $slew) }]
      lappend slews [list $slew [get_full_name $pin]]
    }
  }
  set over 0
  foreach item $slews {
    if { [lindex $item 0] > 0.150 } {
      incr over
    }
  }
  puts $stream "$label: $over register clock pins over 0.150 ns of slew"
  foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
    puts $stream [format "%s worst slew %.3f at %s" $label {*}$item]
  }

  # Count the tree cells from the pad through the gates, stopping at the test
  # multiplexers as the clock report does
  set queue [list [[[$block findInst pad_clk] findITerm p2c] getNet]]
  set seen [dict create]
  set cells 0
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        incr cells
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] == "CLK" } {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }

  # Arrival at the outputs of each level
  set classes {
    pad {^pad_clk$} trunk {^clock_trunk_[0-9]+$} "level 1" {^clock_branch_0_[0-9]+$}
    "level 2" {^clock_branch_1_[0-9]+$} "level 3" {^clock_branch_2_[0-9]+$}
    "level 4" {^clock_branch_3_[0-9]+$} "register taps" {^clock_register_tap_[0-9]+$}
    "register feeds" {^clock_leaf_feed_[0-9]+$} "register leaves" {^clock_leaf_[0-9]+$}
    "gate taps" {^clock_gate_tap_[0-9]+$} gates {/u_gate/u_cell$}
    "gate buffers" {^clock_gate_buffer_[0-9]+$} "gate spines" {^clock_gate_spine_[0-9]+$}
    "gate leaves" {^clock_gate_leaf_[0-9]+$} "macro taps" {^clock_macro_tap_[0-9]+$}
  }
  foreach scene {slow fast} {
    foreach { class pattern } $classes {
      set values {}
      foreach inst [$block getInsts] {
        if { ![regexp $pattern [string map {\\ {}} [$inst getName]]] } {
          continue
        }
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
            set pin [sta::db_to_sta_pin $iterm]
            with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
            # Take both edges. Below an odd count of inverters the rising clock
            # edge comes out falling.
            if { [regexp {\(clk \^\) r \S+:(\S+) f \S+:(\S+)} $text -> rise fall] } {
              foreach value [list $rise $fall] {
                if { [string is double -strict $value] } {
                  lappend values [list edge $value]
                }
              }
            }
          }
        }
      }
      if { $values == {} } {
        continue
      }
      set numbers {}
      foreach value $values {
        lappend numbers [lindex $value 1]
      }
      set sum 0.0
      foreach number $numbers {
        set sum [expr { $sum + $number }]
      }
      puts $stream [format "%s %s level %-16s %4d pins, mean %.3f, min %.3f, max %.3f ns" $label $scene $class \
        [llength $numbers] [expr { $sum / [llength $numbers] }] [tcl::mathfunc::min {*}$numbers] \
        [tcl::mathfunc::max {*}$numbers]]
    }
  }
  set line [format "%s: %d tree cells, worst clock-pin slew %.3f ns" $label $cells $worst]
  puts $line
  puts $stream $line
  close $stream
}
