# Planned clock tree for clk

source $::env(LAYOUT_SETTINGS_TCL)

# Match wire estimates to extraction
source $::env(FLOW_DIR)/wire_rc.tcl

# Keep the shared state in a namespace. The stock flow sources this hook
# inside a procedure.
namespace eval plan {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable core [$block getCoreArea]
  variable margin [expr { round(2.0 * $dbu) }]
  variable keep_outs {}
  variable cells {}
  variable upper_nets {}
  variable count
  array set count {}
  variable family [dict create]
}

# Database helpers
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc microns { value } {
  return [expr { $value / double($plan::dbu) }]
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 764 "No master $name for the clock tree."
  }
  return $master
}

# Find the core net of a clock pad
proc pad_clock_net { port } {
  set pad [$plan::block findInst pad_$port]
  if { $pad == "NULL" } {
    utl::error FLW 760 "No pad for clock $port."
  }
  set net [[$pad findITerm p2c] getNet]
  if { $net == "NULL" } {
    utl::error FLW 761 "Pad of clock $port drives nothing."
  }
  return $net
}

proc input_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 768 "[plain_name $inst] has no output pin."
}

proc pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc centre { points } {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  return [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

proc groups_of { count limit } {
  return [expr { ($count + $limit - 1) / $limit }]
}

# Keep tree cells off the macro halos and the monitor corner
lassign $::env(MACRO_HALO) halo_x halo_y
foreach inst [$plan::block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend plan::keep_outs [list \
      [expr { [$box xMin] - round($halo_x * $plan::dbu) - $plan::margin }] \
      [expr { [$box yMin] - round($halo_y * $plan::dbu) - $plan::margin }] \
      [expr { [$box xMax] + round($halo_x * $plan::dbu) + $plan::margin }] \
      [expr { [$box yMax] + round($halo_y * $plan::dbu) + $plan::margin }]]
  }
}
set corner_end [expr { round($::env(MONITOR_CORNER) * $plan::dbu) + $plan::margin }]
lappend plan::keep_outs [list [$plan::core xMin] [$plan::core yMin] \
  [expr { [$plan::core xMin] + $corner_end }] [expr { [$plan::core yMin] + $corner_end }]]

# Test a point against the keep-outs and the core margin
proc free_point { x y } {
  foreach box $plan::keep_outs {
    lassign $box x1 y1 x2 y2
    if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
      return 0
    }
  }
  set core $plan::core
  set margin $plan::margin
  return [expr { $x > [$core xMin] + $margin && $x < [$core xMax] - $margin
    && $y > [$core yMin] + $margin && $y < [$core yMax] - $margin }]
}

# Find the nearest free place, searching rings of 5 um steps
proc clear_point { x y } {
  if { [free_point $x $y] } {
    return [list $x $y]
  }
  set step [expr { 5.0 * $plan::dbu }]
  for { set ring 1 } { $ring <= 200 } { incr ring } {
    set best {}
    for { set i -$ring } { $i <= $ring } { incr i } {
      foreach { dx dy } [list $i -$ring $i $ring -$ring $i $ring $i] {
        set u [expr { $x + $dx * $step }]
        set v [expr { $y + $dy * $step }]
        if { [free_point $u $v] } {
          set distance [expr { abs($dx) + abs($dy) }]
          if { $best == {} || $distance < [lindex $best 0] } {
            set best [list $distance $u $v]
          }
        }
      }
    }
    if { $best != {} } {
      return [lrange $best 1 2]
    }
  }
  utl::error FLW 766 "No free place for a clock tree cell near ([microns $x], [microns $y])."
}

# Add a buffer near a point, driving the given loads
proc add_buffer { master name point input loads } {
  lassign [clear_point {*}$point] x y
  set inst [odb::dbInst_create $plan::block $master $name]
  set net [odb::dbNet_create $plan::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [output_pin $inst] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  lappend plan::cells $name
  dict set plan::family $name [expr { [string match *inv* [$master getName]] ? "inverter" : "buffer" }]
  return $net
}

# Split items into groups of near equal count, cutting across the longer
# side each time
proc split_into { items groups } {
  if { $groups <= 1 || [llength $items] < 2 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -real -command [list apply {{axis a b} {
    set u [lindex $a 1 $axis]
    set v [lindex $b 1 $axis]
    expr { $u < $v ? -1 : ($u > $v ? 1 : 0) }
  }} $axis] $items]
  set first [expr { ($groups + 1) / 2 }]
  set cut [expr { max(1, min([llength $sorted] - 1, round([llength $sorted] * $first / double($groups)))) }]
  return [concat [split_into [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
    [split_into [lrange $sorted $cut end] [expr { $groups - $first }]]]
}

# Half-perimeter of items in um
proc span_of { items } {
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  return [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $plan::dbu }]
}

# Group items, splitting gate leaves until each group spans at most
# CLOCK_GROUP_SPAN um
proc split_groups { items limit prefix } {
  set count [groups_of [llength $items] $limit]
  if { $prefix != "clock_gate_leaf" } {
    return [split_into $items $count]
  }
  while { 1 } {
    set groups [split_into $items $count]
    set widest 0.0
    foreach group $groups {
      if { [llength $group] > 1 } {
        set widest [expr { max($widest, [span_of $group]) }]
      }
    }
    # Stop splitting before the leaves outgrow one gate buffer
    if { $widest <= $::env(CLOCK_GROUP_SPAN) || $count >= [llength $items]
         || $prefix == "clock_gate_leaf" && $count >= max($plan::fanout, [groups_of [llength $items] $limit]) } {
      return $groups
    }
    incr count
  }
}

# Drive each group from a buffer at its middle
proc drive_groups { items limit master prefix } {
  set result {}
  foreach group [split_groups $items $limit $prefix] {
    set point [centre [lmap item $group { lindex $item 1 }]]
    set name ${prefix}_[incr plan::count($prefix)]
    set net [add_buffer $master $name $point [lindex $plan::spare_net 0] [lmap item $group { lindex $item 0 }]]
    set inst [$plan::block findInst $name]
    lappend result [list [$inst findITerm A] [lrange [$inst getLocation] 0 1]]
  }
  return $result
}

# Masters and limits
set leaf_master [find_master $::env(CLOCK_LEAF_BUFFER)]
set gate_master [find_master $::env(CLOCK_GATE_BUFFER)]
set plan::tap_master [find_master $::env(CLOCK_TAP_BUFFER)]
set tap_master $plan::tap_master
set plan::tap_inverter [find_master $::env(CLOCK_TAP_INVERTER)]
set plan::branch_master [find_master $::env(CLOCK_BRANCH_INVERTER)]
set trunk_master [find_master $::env(CLOCK_TRUNK_INVERTER)]
set leaf_sinks $::env(CLOCK_LEAF_SINKS)
set plan::fanout $::env(CTS_CLUSTER_SIZE)
set fanout $plan::fanout

# Report the clock pads' loads
set clock_ports {clk dig0_clk dig1_clk dig2_clk dig3_clk spi_sclk}
set core_clock [pad_clock_net clk]
foreach port $clock_ports {
  puts [format "Clock %-9s pad net %-10s %5d loads" $port [[pad_clock_net $port] getName] \
    [llength [input_pins [pad_clock_net $port]]]]
}

# Park new buffers on a spare net until they join the tree
set plan::spare_net [odb::dbNet_create $plan::block clock_plan_unjoined]

# Sort the clk sinks by kind. The inverter of the forwarded clock's flop
# counts as a register.
set free {}
set gates {}
set macro_pins {}
set muxes {}
foreach iterm [input_pins $core_clock] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if { [string match RM_* $master] } {
    lappend macro_pins $iterm
  } elseif { [regexp {^sg13g2_s?lgcp_} $master] && $pin == "CLK" } {
    lappend gates $inst
  } elseif { [regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1} } {
    lappend muxes [list $iterm [pin_point $iterm]]
  } elseif { [regexp {^sg13g2_(s?df|dll|inv_)} $master] } {
    lappend free [list $iterm [pin_point $iterm]]
  } else {
    utl::error FLW 767 "Clock sink [plain_name $inst]/$pin ($master) is of no kind that the plan knows."
  }
}
puts "Clock clk: [llength $free] free sinks, [llength $gates] clock gates, [llength $macro_pins] macro clock pins,\
  [llength $muxes] test multiplexers"

# Buffers behind each clock gate
set gate_items [dict create 1 {} 2 {} 3 {}]
set gate_buffers 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [input_pins $gclk] { list $iterm [pin_point $iterm] }]
  if { $loads == {} } {
    utl::error FLW 769 "Clock gate [plain_name $gate] clocks nothing."
  }
  set base [string map {/ _ . _ [ _ ] _ $ _} [plain_name $gate]]
  set xs [lmap item $loads { lindex $item 1 0 }]
  set ys [lmap item $loads { lindex $item 1 1 }]
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $plan::dbu }]
  if { [llength $loads] <= $::env(CLOCK_GATE_DIRECT_SINKS) && $span <= $::env(CLOCK_GATE_DIRECT_SPAN) } {
    set depth 1
    set below $loads
  } else {
    set depth 2
    set below [drive_groups $loads $leaf_sinks $leaf_master clock_gate_leaf]
    incr gate_buffers [llength $below]
    # Add spine buffers for a long or crowded gate
    if { $span > $::env(CLOCK_GATE_SPINE_SPAN) || [llength $below] > $fanout } {
      set depth 3
      set below [drive_groups $below $::env(CLOCK_GATE_SPINE_LEAVES) $leaf_master clock_gate_spine]
      incr gate_buffers [llength $below]
    }
  }
  set buffers [drive_groups $below $fanout $gate_master clock_gate_buffer]
  incr gate_buffers [llength $buffers]
  # Place the gate and its buffers at the middle of their loads. Placement
  # may have left the gate far off by its enable logic, and its weak output
  # must not drive a long wire.
  lassign [clear_point {*}[centre [lmap item $below { lindex $item 1 }]]] x y
  $gate setLocation [expr { round($x) }] [expr { round($y) }]
  foreach item $buffers {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $gclk
    [[lindex $item 0] getInst] setLocation [expr { round($x) }] [expr { round($y) }]
  }
  set clk_pin [$gate findITerm CLK]
  dict lappend gate_items $depth [list $clk_pin [pin_point $clk_pin]]
}
puts "Clock gates: [llength [dict get $gate_items 1]] with one level of buffers, [llength [dict get $gate_items 2]]\
  with two, [llength [dict get $gate_items 3]] with three, $gate_buffers buffers behind them"

# Macro clock pins
set channel_items [lmap iterm $macro_pins { list $iterm [pin_point $iterm] }]

# Sink levels
# Hang a gate one level higher for each level of buffers behind it, to give
# every register the same number of stages.
set plan::levels $::env(CLOCK_LEVELS)
set levels $plan::levels
set free_leaves [drive_groups $free $leaf_sinks $leaf_master clock_leaf]
set items {}
if { $::env(CLOCK_GATE_PLACE) == "upper" } {
  foreach item $free_leaves {
    lappend items [list {*}$item $levels register]
  }
  foreach item [dict get $gate_items 1] {
    lappend items [list {*}$item [expr { $levels - 1 }] gate]
  }
  foreach item [dict get $gate_items 2] {
    lappend items [list {*}$item [expr { $levels - 2 }] gate]
  }
  foreach item [dict get $gate_items 3] {
    lappend items [list {*}$item [expr { $levels - 3 }] gate]
  }
} elseif { $::env(CLOCK_GATE_PLACE) == "hub" } {
    # Hang every gate on a hub, with taps and feeds making up three stages
    # to each register
  foreach item [drive_groups $free_leaves $fanout $leaf_master clock_leaf_feed] {
    lappend items [list {*}$item $levels register]
  }
  foreach item [dict get $gate_items 1] {
    lappend items [list {*}$item $levels gate]
  }
  foreach item [dict get $gate_items 2] {
    lappend items [list {*}$item $levels direct]
  }
  foreach item [dict get $gate_items 3] {
    lappend items [list {*}$item [expr { $levels - 1 }] direct]
  }
} else {
  utl::error FLW 776 "CLOCK_GATE_PLACE is $::env(CLOCK_GATE_PLACE), not upper or hub."
}

# Hang the macros CLOCK_MACRO_LEAD levels above the register taps, to make
# their clock lead the registers
foreach item $channel_items {
  lappend items [list {*}$item [expr { $levels - $::env(CLOCK_MACRO_LEAD) }] macro]
}
foreach item $muxes {
  lappend items [list {*}$item 0 mux]
}

# Trunk length and inverter count
lassign [clear_point {*}[centre [lmap item $items { lindex $item 1 }]]] end_x end_y
set pad_pin [[[$plan::block findInst pad_clk] findITerm p2c] getBBox]
set start_x [expr { ([$pad_pin xMin] + [$pad_pin xMax]) / 2.0 }]
set start_y [expr { [$plan::core yMin] + $plan::margin }]
set rise [expr { abs($end_y - $start_y) }]
set length [expr { $rise + abs($end_x - $start_x) }]
set repeaters [expr { max(1, int(ceil($length / ($::env(CLOCK_TRUNK_SPACING) * $plan::dbu)))) }]

# Count the inversions from the pad to a node's output
proc node_inversions { level } {
  return [expr { $plan::trunk_inversions + $level * (1 + $plan::branch_drivers) }]
}

# Add a trunk inverter where needed. Gates on the hubs need the pad's
# polarity.
set plan::branch_drivers $::env(CLOCK_BRANCH_DRIVERS)
set plan::trunk_inversions $repeaters
if { $::env(CLOCK_GATE_PLACE) == "hub" && [node_inversions $levels] % 2 } {
  incr repeaters
}
set plan::trunk_inversions $repeaters

# Build a node and the branches below it
proc build_node { items level name node_point } {
  set tap_master $plan::tap_master
  set branch_master $plan::branch_master
  set fanout $plan::fanout
  set levels $plan::levels
  set here {}
  set below {}
  foreach item $items {
    if { [lindex $item 2] == $level } {
      lappend here $item
    } elseif { [lindex $item 2] > $level } {
      lappend below $item
    } else {
      utl::error FLW 770 "Clock item [lindex $item 0] hangs above level $level."
    }
  }
  set loads {}
  # Taps for this level, by kind. Use an inverting tap below an odd count of
  # inversions, to give every gate and register an even count from the pad.
  set tap [expr { [node_inversions $level] % 2 ? $plan::tap_inverter : $tap_master }]
  foreach kind {register gate macro mux} {
    set group [lsearch -all -inline -index 3 -exact $here $kind]
    if { $group == {} } {
      continue
    }
    set limit [expr { $kind == "macro" ? $::env(CLOCK_MACRO_TAP_PINS) : $fanout }]
    lappend loads {*}[drive_groups [lmap item $group { lrange $item 0 1 }] $limit $tap clock_${kind}_tap]
  }
  foreach item [lsearch -all -inline -index 3 -exact $here direct] {
    if { [node_inversions $level] % 2 } {
      utl::error FLW 777 "A gate would hang on an inverted level $level node."
    }
    lappend loads [lrange $item 0 1]
  }
  # Branches below
  if { $below != {} } {
    if { $level >= $levels } {
      utl::error FLW 771 "Clock items below the last level."
    }
    # Four parts, or fewer where the taps take the room
    set parts [expr { min(4, $fanout - [llength $loads]) }]
    if { $parts < 2 } {
      utl::error FLW 772 "A level $level node of the clock tree has [llength $loads] taps and no room for its branches."
    }
    foreach part [split_into $below $parts] {
      set point [centre [lmap item $part { lindex $item 1 }]]
      set node_name ${name}_[incr plan::count($name)]
      set inst_loads [build_node $part [expr { $level + 1 }] ${name}_$plan::count($name) $point]
      set net [add_buffer $branch_master clock_branch_${level}_[incr plan::count(branch_$level)] $point \
        [lindex $plan::spare_net 0] $inst_loads]
      lappend plan::upper_nets $net
      set inst [$plan::block findInst clock_branch_${level}_$plan::count(branch_$level)]
      # Add a driver at the parent for each branch, to keep the parent's
      # wires short and give each long branch wire one load
      if { $plan::branch_drivers } {
        set driver_name clock_driver_${level}_[incr plan::count(driver_$level)]
        set net [add_buffer $branch_master $driver_name $node_point [lindex $plan::spare_net 0] \
          [list [$inst findITerm A]]]
        lappend plan::upper_nets $net
        set inst [$plan::block findInst $driver_name]
      }
      lappend loads [list [$inst findITerm A] [lrange [$inst getLocation] 0 1]]
    }
  }
  if { [llength $loads] > $fanout } {
    utl::error FLW 772 "A level $level node of the clock tree would drive [llength $loads] loads."
  }
  return [lmap item $loads { lindex $item 0 }]
}

# Build the tree from the root
set root_loads [build_node $items 0 clock_node [list $end_x $end_y]]

# Trunk from the clk pad, up then across
set net $core_clock
for { set index 1 } { $index <= $repeaters } { incr index } {
  set walked [expr { $length * ($index - 1) / double($repeaters) }]
  if { $index == $repeaters } {
    set point [list $end_x $end_y]
  } elseif { $walked <= $rise } {
    set point [list $start_x [expr { $start_y + ($end_y > $start_y ? $walked : -$walked) }]]
  } else {
    set point [list [expr { $start_x + ($end_x > $start_x ? 1 : -1) * ($walked - $rise) }] $end_y]
  }
  set loads [expr { $index == $repeaters ? $root_loads : {} }]
  set next [add_buffer $trunk_master clock_trunk_$index $point $net $loads]
  lappend plan::upper_nets $next
  set net $next
}
lappend plan::upper_nets $core_clock

# Check that every sink joined the tree
if { [input_pins $plan::spare_net] != {} } {
  utl::error FLW 773 "[llength [input_pins $plan::spare_net]] pins of the clock plan were left unjoined."
}
odb::dbNet_destroy $plan::spare_net
if { [llength [input_pins $core_clock]] != 1 } {
  utl::error FLW 774 "The clk pad still drives [llength [input_pins $core_clock]] pins besides the trunk."
}
puts [format "Clock trunk: %.0f um from the pad to (%.1f, %.1f), %d buffers of %s" \
  [microns $length] [microns $end_x] [microns $end_y] $repeaters $::env(CLOCK_TRUNK_INVERTER)]
puts "Clock clk: [llength $plan::cells] cells of the plan"

# Pin capacitance from the Liberty, cached
proc pin_capacitance { iterm } {
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if { ![dict exists $plan::pin_caps $key] } {
    set pins [get_lib_pins -quiet */$key]
    set value [expr { $pins == {} ? {} : [get_property [lindex $pins 0] capacitance] }]
    if { ![string is double -strict $value] } {
      utl::error FLW 775 "No capacitance for pin $key in the Liberty."
    }
    dict set plan::pin_caps $key $value
  }
  return [dict get $plan::pin_caps $key]
}

# Size each cell from the leaves up. Take the smallest drive whose share of
# CLOCK_DRIVE_LOAD, in fF per unit of drive, covers its pins and the wire at
# 0.18 fF per um.
set plan::pin_caps [dict create]
set wire_cap [expr { 0.18 * 1e-3 }]
set sizes [dict create buffer {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  inverter {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}]
set over 0
set sized [dict create]
foreach name [lreverse $plan::cells] {
  set inst [$plan::block findInst $name]
  set out [output_pin $inst]
  lassign [pin_point $out] x y
  set load 0.0
  foreach iterm [input_pins [$out getNet]] {
    lassign [pin_point $iterm] u v
    set load [expr { $load + [pin_capacitance $iterm] + $wire_cap * (abs($u - $x) + abs($v - $y)) / $plan::dbu }]
  }
  set chosen {}
  foreach master [dict get $sizes [dict get $plan::family $name]] {
    regexp {_(\d+)$} $master -> drive
    set chosen $master
    if { $load <= $drive * $::env(CLOCK_DRIVE_LOAD) * 1e-3 } {
      break
    }
  }
  if { $load > $drive * $::env(CLOCK_DRIVE_LOAD) * 1e-3 } {
    incr over
  }
  $inst swapMaster [find_master $chosen]
  dict incr sized $chosen
}
puts "Clock plan sizes: [lsort -stride 2 [dict get $sized]]; $over cells above the load of the largest drive"

# Connect supplies and protect the tree cells
global_connect
set_dont_touch [get_cells $plan::cells]

# Keep the trunk and the branches on the upper layers
set upper_names [lsort -unique [lmap net $plan::upper_nets { $net getName }]]
route_on_upper_layers $upper_names

# Tell whether a clock gate drives a net
proc gate_output { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^sg13g2_s?lgcp_} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Hand the tree builder only the nets below the test multiplexers that
# exceed the fan-out or leave a clock gate
set build_nets {}
set queue {}
foreach item $muxes {
  lappend queue [[output_pin [[lindex $item 0] getInst]] getNet]
}
set seen [dict create]
while { $queue != {} } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set pins [input_pins $net]
  if { [llength $pins] > $fanout || [gate_output $net] } {
    lappend build_nets [$net getName]
  }
  foreach iterm $pins {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^sg13g2_s?lgcp_} $master] && $pin == "CLK"
         || [regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1}
         || [regexp {^sg13g2_(buf|inv)_} $master] } {
      lappend queue [[output_pin $inst] getNet]
    }
  }
}
set build_nets [lsort -unique $build_nets]
puts "Clock tree: [llength $build_nets] nets below the test multiplexers for the tree builder"
set ::env(CTS_ARGS) [list -sink_clustering_size $fanout -clk_nets $build_nets]
puts "Clock tree options: $::env(CTS_ARGS)"
