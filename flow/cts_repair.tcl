# Timing repair after the clock tree

# Read both modes with propagated clocks, so that port budgets follow the
# tree and hold is repaired in shift mode too
source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# Find the flop that drives a pin through buffers and inverters, with the
# cells between them
proc driving_flop { iterm } {
  set net [$iterm getNet]
  set between {}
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
      return [list $driver $between]
    }
    if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
      return {}
    }
    lappend between $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Clock a flop straight from the pad net. Its output is a clock, which
# repair leaves alone, yet it also feeds logic or the next scan flop, which
# now lag it by the whole tree: move those loads behind a buffer of their
# own, so that hold repair can pad them.
proc clock_from_root { flop clock_cells } {
  set block [ord::get_db_block]
  set root_net [[[$block findInst pad_clk] findITerm p2c] getNet]
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root_net
  set output_net [[$flop findITerm Q] getNet]
  set name [string map {/ _ $ _ [ _ ] _} [plain_name $flop]]_data
  set data_net [odb::dbNet_create $block $name]
  set moved 0
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $clock_cells [$iterm getInst]] < 0 } {
      $iterm disconnect
      $iterm connect $data_net
      incr moved
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ROOT_DATA_BUFFER)] ${name}_buffer]
  [$buffer findITerm A] connect $output_net
  [$buffer findITerm X] connect $data_net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Clock root: [plain_name $flop] clocked from [$root_net getName], $moved data loads buffered"
}

# Clock the divider from the root of the core tree. The builder clocks it
# like any register, and the serializer's tree below the divider then comes
# some 2 ns after the core registers that feed it, which hold repair would
# pay for on every bit of the waiting word. Taken from the pad net, the
# divider's output reaches the serializer level with the core tree.
set mux_name [get_full_name [get_cells -of_objects [lindex [get_property [get_clocks clk_div2] sources] 0]]]
set divided_mux {}
foreach inst [$block getInsts] {
  if { [plain_name $inst] == $mux_name } {
    set divided_mux $inst
  }
}
set found {}
foreach iterm [$divided_mux getITerms] {
  if { [$iterm isInputSignal] && $found == {} } {
    set found [driving_flop $iterm]
  }
}
if { $found == {} } {
  utl::error FLW 770 "No divider flop drives $mux_name."
}
lassign $found divider between
clock_from_root $divider [concat [list $divided_mux] $between]

global_connect
detailed_placement
estimate_parasitics -placement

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
