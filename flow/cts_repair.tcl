# Timing repair after the clock tree

# Read both modes with propagated clocks, so that port budgets follow the
# tree and hold is repaired in shift mode too
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# Hold the spare flops from the repairs, as the other spare cells are from
# their creation (flow/spares.tcl): the tree builder stops on a flop that it
# may not touch, so they are free until the tree is built
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# Find the flop that drives a pin through buffers and inverters, with the cells between, from
# the flop on, and the number of inversions
proc driving_flop { iterm } {
  set net [$iterm getNet]
  set between {}
  set inversions 0
  for { set depth 0 } { $depth < 8 && $net != "NULL" } { incr depth } {
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "NULL" } {
      return {}
    }
    set master [[$driver getMaster] getName]
    if { [string match sg13g2_*df* $master] } {
      return [list $driver [lreverse $between] $inversions]
    }
    if { [regexp {^sg13g2_inv_} $master] } {
      incr inversions
    } elseif { ![regexp {^sg13g2_buf_} $master] } {
      return {}
    }
    lappend between $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Output pin of a buffer or an inverter
proc cell_output { cell } {
  foreach iterm [$cell getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 773 "[plain_name $cell] has no output pin."
}

proc rise_arrival { pin scene clock } {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if { [regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late] } {
    return $late
  }
  return {}
}

proc pin_arrival { pin scene clock } {
  set arrival [rise_arrival $pin $scene $clock]
  if { $arrival == {} } {
    utl::error FLW 771 "No arrival of $clock at [get_full_name $pin] in scene $scene."
  }
  return $arrival
}

# Mean arrival of a clock over the pins that it reaches in one scene
proc mean_arrival { pins scene clock } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [rise_arrival $pin $scene $clock]
    if { $arrival != {} } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 771 "$clock reaches none of [llength $pins] register clock pins in scene $scene."
  }
  return [expr { $sum / $count }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 772 "Clock net [$net getName] has no driver."
}

proc input_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Find the nets of a clock tree that carry the root's polarity, from its
# root net through its buffers and inverters. The tree builder uses
# inverters on the upper levels, so a walk through buffers alone stops at
# the root.
proc tree_nets { root skip } {
  set nets [list [list $root 0]]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    lassign [lindex $nets $index] net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || $inst == $skip } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_buf_} $master] } {
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif { [regexp {^sg13g2_inv_} $master] } {
        lappend nets [list [[$inst findITerm Y] getNet] [expr { !$inverted }]]
      }
    }
  }
  set result {}
  foreach item $nets {
    if { ![lindex $item 1] } {
      lappend result [lindex $item 0]
    }
  }
  return $result
}

# Find the divider behind the clk_div2 multiplexer. Synthesis may reach the
# multiplexer through buffers or an inverter pair that also serve the
# divider's own logic.
set mux_name [get_full_name [get_cells -of_objects [lindex [get_property [get_clocks clk_div2] sources] 0]]]
set divided_mux {}
foreach inst [$block getInsts] {
  if { [plain_name $inst] == $mux_name } {
    set divided_mux $inst
  }
}
if { $divided_mux == {} } {
  utl::error FLW 774 "No instance $mux_name drives clk_div2."
}
set found {}
foreach iterm [$divided_mux getITerms] {
  if { [$iterm isInputSignal] && $found == {} } {
    set found [driving_flop $iterm]
    set mux_input $iterm
  }
}
if { $found == {} } {
  utl::error FLW 770 "No divider flop drives $mux_name through buffers and inverters."
}
lassign $found divider between inversions
if { ![regexp {^u_core/u_clocks/divider(\$|$)} [plain_name $divider]] } {
  utl::error FLW 775 "$mux_name is driven by [plain_name $divider], not by the divider."
}
if { $inversions % 2 != 0 } {
  utl::error FLW 776 "$mux_name sees the divider through an odd number of inverters."
}

# Join the multiplexer to the divider's output, and take out the cells
# between that nothing else reads, from the multiplexer back
set divider_net [[$divider findITerm Q] getNet]
$mux_input disconnect
set removed 0
foreach cell [lreverse $between] {
  set net [[cell_output $cell] getNet]
  if { [input_loads $net] > 0 } {
    break
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  incr removed
}

# Move the divider's data loads behind a buffer of their own. The divider's
# output is the clk_div2 clock, yet it also feeds logic and the next scan
# flop, which hold repair pads. On a shared net that padding would sit in
# the clock path.
set name [string map {/ _ $ _ [ _ ] _} [plain_name $divider]]_data
set data_net [odb::dbNet_create $block $name]
set moved 0
foreach iterm [$divider_net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    $iterm connect $data_net
    incr moved
  }
}
set data_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DIVIDER_DATA_BUFFER)] ${name}_buffer]
[$data_buffer findITerm A] connect $divider_net
[$data_buffer findITerm X] connect $data_net
$mux_input connect $divider_net
puts "Divider: [plain_name $divider] drives $mux_name directly, [llength $between] cells between\
  ($inversions inverters), $removed taken out, $moved data loads buffered"

# Set the data buffer beside the divider, which placement put with its
# loads and the multiplexer
lassign [$divider getLocation] x y
$data_buffer setLocation $x $y
$data_buffer setPlacementStatus PLACED

# Give the divider a branch of its own off the clk tree, a buffer beside it
# fed from a tree net within DIVIDER_TAP_REACH whose arrival makes the
# clk_div2 registers meet the clk registers. The divider then leads the clk
# registers by the delay from its clock pin to the clk_div2 registers, but
# by no more than DIVIDER_LEAD_LIMIT, because in shift mode it is a port
# register of clk like every scan flop.
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
set root_net [[[$block findInst pad_clk] findITerm p2c] getNet]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DIVIDER_CLOCK_BUFFER)] clock_divider_tap]
set reach [expr { $::env(DIVIDER_TAP_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron] }]
set candidates {}
set nearest {}
foreach net [tree_nets $root_net $tap] {
  if { [input_loads $net] < $::env(CTS_CLUSTER_SIZE) } {
    lassign [[[driver_of $net] getInst] getLocation] net_x net_y
    set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
    if { $distance > $reach && $net != $root_net } {
      continue
    }
    lappend candidates $net
    if { $nearest == {} || $distance < $nearest_distance } {
      set nearest $net
      set nearest_distance $distance
    }
  }
}
set tap_net [odb::dbNet_create $block clock_divider_tap_net]
$tap_net setSigType CLOCK
$divider_clock connect $tap_net
[$tap findITerm X] connect $tap_net
[$tap findITerm A] connect $nearest
$tap setLocation $x $y
$tap setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement

# Measure both trees at the slow corner of the functional mode
set divider_pin [sta::db_to_sta_pin $divider_clock]
set clk_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if { $pin != $divider_pin } {
    lappend clk_pins $pin
  }
}
set div2_pins [all_registers -rise_clock clk_div2 -edge_triggered -clock_pins]
set clk_mean [mean_arrival $clk_pins slow clk]
set arrivals [dict create]
foreach net $candidates {
  dict set arrivals $net [pin_arrival [sta::db_to_sta_pin [driver_of $net]] slow clk]
}
puts [format "Divider branch: clk registers at %.3f ns, %d tree nets with room for the branch" \
  $clk_mean [llength $candidates]]

# Try the eight tree nets that come nearest to the wanted arrival, each
# with the branch delay from the nearest net, and keep the one that the
# divider's measured arrival favours. A far net's wire adds delay of its own.
set divider_arrival [pin_arrival $divider_pin slow clk]
set div2_mean [mean_arrival $div2_pins slow clk_div2]
set lead [expr { min($div2_mean - $divider_arrival, $::env(DIVIDER_LEAD_LIMIT)) }]
set wanted [expr { $clk_mean - $lead }]
set branch_delay [expr { $divider_arrival - [dict get $arrivals $nearest] }]
puts [format "Divider branch: divider %.3f ns before the clk_div2 registers, wanted at %.3f ns" \
  [expr { $div2_mean - $divider_arrival }] $wanted]
set ranked {}
dict for {net arrival} $arrivals {
  lappend ranked [list [expr { abs($arrival + $branch_delay - $wanted) }] $net]
}
set best $nearest
set best_error [expr { abs($divider_arrival - $wanted) }]
puts [format "Divider branch: from %s, divider at %.3f ns" [$nearest getName] $divider_arrival]
foreach item [lrange [lsort -real -index 0 $ranked] 0 7] {
  set net [lindex $item 1]
  if { $net == $nearest } {
    continue
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  estimate_parasitics -placement
  set arrival [pin_arrival $divider_pin slow clk]
  puts [format "Divider branch: from %s, divider at %.3f ns" [$net getName] $arrival]
  if { abs($arrival - $wanted) < $best_error } {
    set best $net
    set best_error [expr { abs($arrival - $wanted) }]
  }
}
[$tap findITerm A] disconnect
[$tap findITerm A] connect $best
estimate_parasitics -placement

# Lengthen the branch with buffers in series while the divider still comes
# early by more than half a buffer's delay. When the tree builder has filled
# every deeper net to the fan-out limit, only the root has room, and the
# divider then leads the clk registers by the whole tree.
set branch_cells [list $tap]
set branch_nets [list $tap_net]
set clock_master [[ord::get_db] findMaster $::env(DIVIDER_CLOCK_BUFFER)]
set step 0.0
while { [llength $branch_cells] <= $::env(DIVIDER_BRANCH_BUFFERS) } {
  set arrival [pin_arrival $divider_pin slow clk]
  if { $arrival >= $wanted - max($step / 2.0, 0.05) } {
    break
  }
  set feed_net [[$tap findITerm A] getNet]
  set count [llength $branch_cells]
  set delay [odb::dbInst_create $block $clock_master clock_divider_delay$count]
  set delay_net [odb::dbNet_create $block clock_divider_delay${count}_net]
  $delay_net setSigType CLOCK
  [$tap findITerm A] disconnect
  [$delay findITerm A] connect $feed_net
  [$delay findITerm X] connect $delay_net
  [$tap findITerm A] connect $delay_net
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  lappend branch_cells $delay
  lappend branch_nets $delay_net
  estimate_parasitics -placement
  set step [expr { [pin_arrival $divider_pin slow clk] - $arrival }]
}
if { [llength $branch_cells] > 1 } {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts [format "Divider branch: %d buffers in series, divider at %.3f ns" \
    [expr { [llength $branch_cells] - 1 }] [pin_arrival $divider_pin slow clk]]
}

# Keep repairs off the clock path from the branch to the clk_div2 tree
foreach cell [concat $branch_cells [list $divider $divided_mux]] {
  $cell setDoNotTouch 1
}
foreach net [concat $branch_nets [list $divider_net]] {
  $net setDoNotTouch 1
}

# Report the balance in both modes
set divider_arrival [pin_arrival $divider_pin slow clk]
set div2_mean [mean_arrival $div2_pins slow clk_div2]
set shift_lead [expr { [mean_arrival $clk_pins shift_slow clk] - [pin_arrival $divider_pin shift_slow clk] }]
puts [format "Divider branch: from %s, clk_div2 registers %+.3f ns from the clk registers, divider %.3f ns ahead of them in shift mode" \
  [[[$tap findITerm A] getNet] getName] [expr { $div2_mean - $clk_mean }] $shift_lead]

# Split clock nets that the tree builder left above the fan-out limit, such
# as gated branches of ten registers, with a buffer for each group of
# neighbouring loads
proc split_clock_net { net limit } {
  set block [ord::get_db_block]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr { ([llength $loads] + $limit - 1) / $limit }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  set master [[ord::get_db] findMaster $::env(CHANNEL_CLOCK_BUFFER)]
  for { set group 0 } { $group < $groups } { incr group } {
    set name [string map {\\ {} / _ [ _ ] _} [$net getName]]_split_$group
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block $name]
    $new_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    foreach load $members {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $new_net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
  }
  return $groups
}

set split 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > $::env(CTS_CLUSTER_SIZE) } {
    puts "Clock net [$net getName] drives $loads pins"
    incr split [split_clock_net $net $::env(CTS_CLUSTER_SIZE)]
  }
}
if { $split > 0 } {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "Clock nets: $split buffers added above the fan-out limit"

# Repair setup, then hold at both corners of both modes. The margin of
# HOLD_SLACK_MARGIN holds the macros' data inputs clear of their long hold
# time at the slow corner.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report each scene
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
puts "Writing $report"
set stream [open $report w]
puts $stream "# Timing of blesbok_tcs after the clock tree, generated by flow/cts_repair.tcl"
puts $stream "# Both modes at both corners, estimated wires, propagated clocks"
close $stream
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach scene {slow fast shift_slow shift_fast} {
  puts "Scene $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3 >> $report
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3 >> $report
}
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
report_design_area >> $report
