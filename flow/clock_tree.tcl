# Clock tree plan

source $::env(LAYOUT_SETTINGS_TCL)

# Estimate the wires as extraction will find them, for the tree and its repair
estimate_by_extraction_rules

# The stock flow sources this hook inside a procedure, so the procedures
# below share the plan through the namespace variables
namespace eval plan {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable core [$block getCoreArea]
  variable margin [expr { round(2.0 * $dbu) }]
  variable keep_outs {}
  variable cells {}
  variable upper_nets {}
  variable leaf_nets {}
  variable count
  array set count {}
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc microns { value } {
  return [expr { $value / double($plan::dbu) }]
}

# Find the net that a clock port's pad drives into the core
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

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 764 "No master $name for the clock tree."
  }
  return $master
}

# Keep the tree's own cells off the macros with their halo and off the
# monitor corner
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

# Move a point to the nearest free place, searching rings of 5 um steps
proc clear_point { x y } {
  set step [expr { 5.0 * $plan::dbu }]
  for { set ring 0 } { $ring <= 100 } { incr ring } {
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

# Add a buffer of the tree at a free place, driving a new net
proc add_buffer { master name x y input } {
  lassign [clear_point $x $y] x y
  set inst [odb::dbInst_create $plan::block $master $name]
  set net [odb::dbNet_create $plan::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [output_pin $inst] connect $net
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  lappend plan::cells $name
  return $net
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

# Split items {pin point weight} in two halves of equal weight across their
# longer side, as often as asked
proc split_items { items splits } {
  if { $splits == 0 || [llength $items] < 2 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -real -command [list apply {{axis a b} {
    set u [lindex $a 1 $axis]
    set v [lindex $b 1 $axis]
    expr { $u < $v ? -1 : ($u > $v ? 1 : 0) }
  }} $axis] $items]
  set total 0
  foreach item $sorted {
    incr total [lindex $item 2]
  }
  set sum 0
  set half 0
  foreach item $sorted {
    if { $sum * 2 >= $total } {
      break
    }
    incr sum [lindex $item 2]
    incr half
  }
  set half [expr { min(max($half, 1), [llength $sorted] - 1) }]
  incr splits -1
  return [concat [split_items [lrange $sorted 0 [expr { $half - 1 }]] $splits] \
    [split_items [lrange $sorted $half end] $splits]]
}

proc weight_of { items } {
  set total 0
  foreach item $items {
    incr total [lindex $item 2]
  }
  return $total
}

# Clock gates and the copies of clock inverters stand one cell before their
# registers, and the region's gate taps drive them. The macros' clock pins
# hang on gate taps too, which sets them ahead of the registers by about a
# gate's delay: that time goes to the macros' long read path and their
# hold. All other sinks are registers, which the region's register taps
# hand to the tree builder.
proc is_cell_sink { iterm } {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr { [regexp {^sg13g2_(buf|inv)_} $master]
    || [regexp {^sg13g2_s?lgcp_} $master] && $pin == "CLK"
    || [string match RM_* $master] }]
}

proc is_clock_mux { iterm } {
  return [expr { [regexp {^sg13g2_mux2_} [[[$iterm getInst] getMaster] getName]]
    && [[$iterm getMTerm] getName] in {A0 A1} }]
}

# Split a region's items of one kind into groups of at most limit and give
# each group a tap at its middle. A tap inverts where the inversions above
# it are odd, so that every register sees an even count from the pad.
proc add_taps { items limit input prefix inversions } {
  if { $items == {} } {
    return {}
  }
  set master [expr { $inversions % 2 ? $plan::tap_inverter : $plan::tap_buffer }]
  set nets {}
  foreach group [split_into $items [groups_of [llength $items] $limit]] {
    lassign [centre [lmap item $group { lindex $item 1 }]] x y
    set net [add_buffer $master ${prefix}_[incr plan::count($prefix)] $x $y $input]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend nets $net
  }
  return $nets
}

# Split a box and its items in two across its longer side, by place
proc split_box { box items } {
  lassign $box x1 y1 x2 y2
  if { $x2 - $x1 >= $y2 - $y1 } {
    set middle [expr { ($x1 + $x2) / 2.0 }]
    set boxes [list [list $x1 $y1 $middle $y2] [list $middle $y1 $x2 $y2]]
    set axis 0
  } else {
    set middle [expr { ($y1 + $y2) / 2.0 }]
    set boxes [list [list $x1 $y1 $x2 $middle] [list $x1 $middle $x2 $y2]]
    set axis 1
  }
  set low {}
  set high {}
  foreach item $items {
    if { [lindex $item 1 $axis] < $middle } {
      lappend low $item
    } else {
      lappend high $item
    }
  }
  return [list [list [lindex $boxes 0] $low] [list [lindex $boxes 1] $high]]
}

# Cut a box into regions by as many halvings, dropping empty ones
proc regions_of { box items splits } {
  set parts [list [list $box $items]]
  for { set cut 0 } { $cut < $splits } { incr cut } {
    set next {}
    foreach part $parts {
      foreach half [split_box {*}$part] {
        if { [lindex $half 1] != {} } {
          lappend next $half
        }
      }
    }
    set parts $next
  }
  return $parts
}

# Taps that a region's hub drives: one for each CLOCK_TAP_SINKS registers
# and one for each eight cells
proc taps_needed { items } {
  set registers 0
  set cells 0
  foreach item $items {
    if { [lindex $item 2] == 1 } {
      incr registers
    } else {
      incr cells
    }
  }
  return [expr { [groups_of $registers $::env(CLOCK_TAP_SINKS)] + [groups_of $cells 8] }]
}

proc groups_of { count limit } {
  return [expr { ($count + $limit - 1) / $limit }]
}

# Split items into a number of groups of near equal size, cutting across
# the longer side each time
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

proc box_centre { box } {
  lassign $box x1 y1 x2 y2
  return [list [expr { ($x1 + $x2) / 2.0 }] [expr { ($y1 + $y2) / 2.0 }]]
}

# Distribute a clock below a root net by an H-tree of inverters over the
# box of its sinks, two halvings to a level, each node at the middle of its
# box so that every branch of a level has the same length. The leaves are
# hubs of regions small enough that a hub drives at most eight taps: the
# register taps, of at most CLOCK_TAP_SINKS each with the tree builder's
# level below, and the gate taps, of at most eight cells each. A gate's
# delay matches the builder's level, so both kinds of register see the
# same count of stages from the root.
# The sinks of a net with their places and weights, their box, and the
# halvings of the box that leave each hub at most eight taps
proc tree_shape { net } {
  set items {}
  set xs {}
  set ys {}
  foreach iterm [input_pins $net] {
    if { [is_clock_mux $iterm] } {
      continue
    }
    set point [pin_point $iterm]
    lappend items [list $iterm $point [expr { [is_cell_sink $iterm] ? 8 : 1 }]]
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [expr { [tcl::mathfunc::max {*}$xs] + 1 }] [expr { [tcl::mathfunc::max {*}$ys] + 1 }]]
  for { set splits 0 } { $splits <= 12 } { incr splits } {
    set widest 0
    foreach part [regions_of $box $items $splits] {
      set widest [expr { max($widest, [taps_needed [lindex $part 1]]) }]
    }
    if { $widest <= 8 } {
      break
    }
  }
  return [list $items $box $splits $widest]
}

proc distribute { root_net name inversions } {
  lassign [tree_shape $root_net] items box splits widest
  set levels [expr { ($splits + 1) / 2 }]
  set muxes {}
  foreach iterm [input_pins $root_net] {
    if { [is_clock_mux $iterm] } {
      lappend muxes [list $iterm [pin_point $iterm] 8]
    }
    $iterm disconnect
  }

  # The other clocks' test multiplexers hang on a tap of their own at the
  # root, since the trees below them add as much as the H-tree does
  lappend plan::upper_nets {*}[add_taps $muxes 8 $root_net ${name}_mux_tap $inversions]
  set nodes [list [list $root_net $box $items {}]]
  for { set level 1 } { $level <= $levels } { incr level } {
    set step [expr { $level == 1 && $splits % 2 ? 1 : 2 }]
    set next {}
    foreach node $nodes {
      lassign $node input node_box node_items
      foreach part [regions_of $node_box $node_items $step] {
        lassign $part part_box part_items
        lassign [box_centre $part_box] x y
        set net [add_buffer $plan::branch_inverter ${name}_branch_${level}_[incr plan::count($name)] $x $y $input]
        lappend plan::upper_nets $net
        lappend next [list $net $part_box $part_items $input]
      }
    }
    set nodes $next
    incr inversions
  }
  foreach node $nodes {
    lassign $node input node_box node_items parent
    set registers {}
    set cells {}
    foreach item $node_items {
      if { [lindex $item 2] == 1 } {
        lappend registers $item
      } else {
        lappend cells $item
      }
    }
    lappend plan::leaf_nets {*}[add_taps $registers $::env(CLOCK_TAP_SINKS) $input ${name}_tap $inversions]
    lappend plan::upper_nets {*}[add_taps $cells 8 $input ${name}_gate_tap $inversions]
  }
  puts [format "Clock %s: %d sinks in a box of %.0f x %.0f um, %d regions, %d levels, hubs of up to %d taps" \
    $name [llength $items] [microns [expr { [lindex $box 2] - [lindex $box 0] }]] \
    [microns [expr { [lindex $box 3] - [lindex $box 1] }]] [llength $nodes] $levels $widest]
  return [expr { $levels + 2 }]
}

set plan::branch_inverter [find_master $::env(CLOCK_BRANCH_INVERTER)]
set plan::branch_buffer [find_master $::env(CLOCK_BRANCH_BUFFER)]
set plan::tap_buffer [find_master $::env(CLOCK_TAP_BUFFER)]
set plan::tap_inverter [find_master $::env(CLOCK_TAP_INVERTER)]

set clock_ports {clk dig0_clk dig1_clk dig2_clk dig3_clk spi_sclk}
set core_clock [pad_clock_net clk]
foreach port $clock_ports {
  puts [format "Clock %-9s pad net %-10s %5d loads" $port [[pad_clock_net $port] getName] \
    [llength [input_pins [pad_clock_net $port]]]]
}

# Set each clock gate at the middle of its clock pins. A gate has the drive
# of the smallest buffer, and placement may have drawn it towards its
# enable, far from the registers that it clocks.
set moved 0
foreach inst [$plan::block getInsts] {
  if { [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
    set points [lmap iterm [input_pins [[$inst findITerm GCLK] getNet]] { pin_point $iterm }]
    if { $points != {} } {
      lassign [clear_point {*}[centre $points]] x y
      $inst setLocation [expr { round($x) }] [expr { round($y) }]
      incr moved
    }
  }
}
puts "Clock gates: $moved set at the middle of their clock pins"

# Copy the clock inverters to their loads, as the tree step would, so that
# the nets below them stand as the tree builder will see them
repair_clock_inverters

# The other clocks keep the tree builder's own trees below their test
# multiplexers, which balance their few hundred registers on their own

# Trunk from the clk pad to the middle of the core clock's sinks' box: straight
# up from the pad, then across, with repeaters at even steps. The last
# repeater is the root of the distribution. The first is a buffer where the
# taps would otherwise see an odd count of inverters.
set sink_points [lmap iterm [input_pins $core_clock] { pin_point $iterm }]
set end_x [expr { ([tcl::mathfunc::min {*}[lmap point $sink_points { lindex $point 0 }]] \
  + [tcl::mathfunc::max {*}[lmap point $sink_points { lindex $point 0 }]]) / 2.0 }]
set end_y [expr { ([tcl::mathfunc::min {*}[lmap point $sink_points { lindex $point 1 }]] \
  + [tcl::mathfunc::max {*}[lmap point $sink_points { lindex $point 1 }]]) / 2.0 }]
lassign [clear_point $end_x $end_y] end_x end_y
set pad_pin [[[$plan::block findInst pad_clk] findITerm p2c] getBBox]
set start_x [expr { ([$pad_pin xMin] + [$pad_pin xMax]) / 2.0 }]
set start_y [expr { [$plan::core yMin] + $plan::margin }]
set rise [expr { abs($end_y - $start_y) }]
set length [expr { $rise + abs($end_x - $start_x) }]
set repeaters [expr { max(1, int(ceil($length / ($::env(CLOCK_TRUNK_SPACING) * $plan::dbu)))) }]
set trunk_master [find_master $::env(CLOCK_TRUNK_INVERTER)]
set levels [expr { ([lindex [tree_shape $core_clock] 2] + 1) / 2 }]
set trunk_inverters $repeaters
if { ($repeaters + $levels) % 2 } {
  incr trunk_inverters -1
}
set loads [input_pins $core_clock]
foreach iterm $loads {
  $iterm disconnect
}
set trunk_net [odb::dbNet_create $plan::block clock_trunk_input]
$trunk_net setSigType CLOCK
foreach iterm $loads {
  $iterm connect $trunk_net
}
set net $core_clock
for { set index 1 } { $index <= $repeaters } { incr index } {
  set walked [expr { $length * ($index - 1) / double($repeaters) }]
  if { $index == $repeaters } {
    set x $end_x
    set y $end_y
  } elseif { $walked <= $rise } {
    set x $start_x
    set y [expr { $start_y + ($end_y > $start_y ? $walked : -$walked) }]
  } else {
    set x [expr { $start_x + ($end_x > $start_x ? 1 : -1) * ($walked - $rise) }]
    set y $end_y
  }
  set master [expr { $index == 1 && $trunk_inverters < $repeaters ? $plan::branch_buffer : $trunk_master }]
  set next [add_buffer $master clock_trunk_$index $x $y $net]
  lappend plan::upper_nets $next
  set net $next
}
foreach iterm [input_pins $trunk_net] {
  $iterm disconnect
  $iterm connect $net
}
odb::dbNet_destroy $trunk_net
puts [format "Clock trunk: %.0f um from the pad to (%.1f, %.1f), %d repeaters of %s" \
  [microns $length] [microns $end_x] [microns $end_y] $repeaters $::env(CLOCK_TRUNK_INVERTER)]
lappend plan::upper_nets $core_clock
set depth [distribute $net clk $trunk_inverters]
puts "Clock clk: $repeaters trunk stages and $depth below the root to the registers"

global_connect
set_dont_touch [get_cells $plan::cells]

# Keep the trunk and the branches on Metal4 and Metal5
set upper_names [lsort -unique [lmap net $plan::upper_nets { $net getName }]]
route_on_upper_layers $upper_names
set_dont_touch [get_nets $upper_names]

# Nets that the tree builder works on: the taps, and every net behind the
# gates, multiplexers and buffers below them that drives more than eight
# pins. The tree step copies the clock inverters once more, which renames
# the nets behind them, so those are left out; they drive one pin each.
# A clock gate drives its registers through the tree builder's level, which
# keeps the edge at their clock pins sharp
proc gate_output { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [regexp {^sg13g2_s?lgcp_} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set build_nets {}
set queue [concat $plan::leaf_nets $plan::upper_nets]
set seen [dict create]
while { $queue != {} } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set pins [input_pins $net]
  if { [lsearch -exact $plan::leaf_nets $net] >= 0 } {
    lappend build_nets [$net getName]
  } elseif { [lsearch -exact $plan::upper_nets $net] < 0 && ([llength $pins] > 8 || [gate_output $net]) } {
    lappend build_nets [$net getName]
  }
  foreach iterm $pins {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [regexp {^sg13g2_s?lgcp_} $master] && $pin == "CLK"
         || [regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1}
         || [regexp {^sg13g2_buf_} $master] && [lsearch -exact $plan::cells [plain_name $inst]] < 0 } {
      lappend queue [[output_pin $inst] getNet]
    }
  }
}
set build_nets [lsort -unique $build_nets]
puts "Clock tree: [llength $plan::cells] cells of the plan, [llength $build_nets] nets for the tree builder"

set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -no_timing -clk_nets $build_nets]

