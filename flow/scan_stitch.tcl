# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Place the cells once to learn where the flops lie. The stock step skips
# this placement when every pad is placed, and the macro placer's rough
# places are too coarse to order chains by.
global_placement -skip_io -density [place_density_with_lb_addon]

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# Find the output pin that drives a net
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Trace a clock pin back to the root of its tree: through buffers, inverters
# and clock gates, up to a pad or a clock multiplexer of the RTL. The result
# names the root and the edge that clocks the pin. Any other root would name
# a synthesized cell, which the next synthesis names otherwise.
proc clock_domain { clock_pin } {
  set inverted 0
  set net [$clock_pin getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      utl::error FLW 725 "Clock pin of [plain_name [$clock_pin getInst]] is not connected."
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      utl::error FLW 726 "Clock of [plain_name [$clock_pin getInst]] comes from no cell."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_inv} $master] } {
      set inverted [expr { !$inverted }]
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_s?lgcp} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match PAD* [[$inst getMaster] getType]] || [regexp {/u_cell$} [plain_name $inst]] } {
      return [list [$inst getName] [expr { $inverted ? "fall" : "rise" }]]
    } else {
      utl::error FLW 727 "Clock of [plain_name [$clock_pin getInst]] comes from [plain_name $inst] ($master),\
        neither a pad nor a clock cell of the RTL."
    }
  }
  utl::error FLW 730 "Clock of [[$clock_pin getInst] getName] runs through too many cells."
}

# Collect the scan flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    set domain [clock_domain [$inst findITerm CLK]]
    dict set flop_domain $inst $domain
    dict set flop_place $inst [center_of $inst]
    lappend flops $inst
  }
}
set total [llength $flops]
if { $total < 4 } {
  utl::error FLW 731 "Only $total scan flops to stitch."
}

# Pair each synchronizer's first stage with its second. The synchronizer
# wrappers name their flops stage1 and stage2, and the second stage is the
# flop whose D the first one drives. A first stage must feed its second
# stage and nothing else, so the second stage follows it in the chain. In
# the grouping below the first stage stands for both and weighs two.
set follower [dict create]
set followers {}
foreach inst $flops {
  if { ![regexp {/stage1(\[[0-9]+\])?(\$|$)} [plain_name $inst]] } {
    continue
  }
  set second {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "D" && [dict exists $flop_domain [$iterm getInst]] } {
      lappend second [$iterm getInst]
    }
  }
  if { [llength $second] != 1 || [dict get $flop_domain [lindex $second 0]] != [dict get $flop_domain $inst] } {
    utl::error FLW 739 "Synchronizer stage [plain_name $inst] drives no single second stage on its own clock."
  }
  dict set follower $inst [lindex $second 0]
  lappend followers [lindex $second 0]
}
if { [dict size $follower] == 0 } {
  utl::error FLW 728 "No synchronizer stage1 flops among the scan flops."
}
set units {}
foreach inst $flops {
  if { [lsearch -exact $followers $inst] >= 0 } {
    continue
  }
  if { [regexp {/stage2(\[[0-9]+\])?(\$|$)} [plain_name $inst]] } {
    utl::error FLW 724 "Synchronizer stage [plain_name $inst] follows no first stage."
  }
  lappend units $inst
}
puts "Scan stitch: [dict size $follower] synchronizer stages kept in order"

proc weight { inst } {
  upvar follower follower
  return [expr { [dict exists $follower $inst] ? 2 : 1 }]
}

proc total_weight { members } {
  upvar follower follower
  set sum 0
  foreach inst $members {
    incr sum [weight $inst]
  }
  return $sum
}

# Find each chain's ends: the scan input is the core side of pad
# digN_data[0], and the chain ends on the flop that drives trig_data[N]
set chain_count 4
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_pad [$block findInst pad_dig${chain}_data0]
  set out_pad [$block findInst pad_trig_data${chain}]
  if { $in_pad == "NULL" || $out_pad == "NULL" } {
    utl::error FLW 732 "Chain $chain lacks its scan input or output pad."
  }
  set scan_in($chain) [[$in_pad findITerm p2c] getNet]

  # Trace the output pad back to its flop through buffers and inverters
  set net [[$out_pad findITerm c2p] getNet]
  set last "NULL"
  set inverted 0
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $flop_domain $inst] } {
      set last $inst
      break
    }
    if { [regexp {^sg13g2_inv} $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![regexp {^sg13g2_(buf|dlygate)} $master] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if { $last == "NULL" } {
    utl::error FLW 733 "No scan flop drives trig_data\[$chain\]."
  }
  if { $inverted } {
    utl::error FLW 729 "trig_data\[$chain\] is the inverse of [plain_name $last], so the chain would shift out inverted."
  }
  set chain_end($chain) $last
  set chain_start_place($chain) [center_of $in_pad]
}

# Sort the flops into groups. The domain of the four output flops ends every
# chain, and each of its other flops joins the chain of the nearest output
# flop. The largest other domain fills the chains up to equal length. Each
# remaining domain joins the chain whose scan input lies nearest its clock's
# pad, and spills into the next nearest where that chain is full.
set end_domain [dict get $flop_domain $chain_end(0)]
for { set chain 1 } { $chain < $chain_count } { incr chain } {
  if { [dict get $flop_domain $chain_end($chain)] != $end_domain } {
    utl::error FLW 738 "The trigger output flops lie in different clock domains."
  }
}
set domain_size [dict create]
foreach inst $flops {
  dict incr domain_size [dict get $flop_domain $inst]
}
set bulk_domain {}
set bulk_size 0
dict for {domain size} $domain_size {
  if { $domain != $end_domain && $size > $bulk_size } {
    set bulk_domain $domain
    set bulk_size $size
  }
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc nearest { place candidates } {
  set best {}
  set best_distance {}
  foreach {key candidate} $candidates {
    set d [distance $place $candidate]
    if { $best_distance == {} || $d < $best_distance } {
      set best $key
      set best_distance $d
    }
  }
  return $best
}

set end_places {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend end_places $chain [dict get $flop_place $chain_end($chain)]
  set leading($chain) {}
  set tail($chain) {}
  set length($chain) [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
}
set chain_ends {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend chain_ends $chain_end($chain)
}
set bulk {}
set side_groups [dict create]
foreach inst $units {
  set domain [dict get $flop_domain $inst]
  if { $domain == $end_domain } {
    if { [lsearch -exact $chain_ends $inst] < 0 } {
      lappend tail([nearest [dict get $flop_place $inst] $end_places]) $inst
    }
  } elseif { $domain == $bulk_domain } {
    lappend bulk $inst
  } else {
    dict lappend side_groups $domain $inst
  }
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set room($chain) [expr { $length($chain) - 1 - [total_weight $tail($chain)] }]
  if { $room($chain) < 0 } {
    utl::error FLW 734 "Chain $chain holds more output-domain flops than its length."
  }
}

proc centroid { members } {
  upvar flop_place flop_place
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [dict get $flop_place $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
}

# Find the pad whose clock a tree root passes on in functional mode: a clock
# mux has the test clock on one input and the functional clock on the other
proc source_pad { root_name } {
  set inst [[ord::get_db_block] findInst $root_name]
  if { $inst == "NULL" } {
    return "NULL"
  }
  if { [string match PAD* [[$inst getMaster] getType]] } {
    return $inst
  }
  set pads {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
      set driver [driver_of $net]
      if { $driver == "NULL" } {
        break
      }
      set driver_inst [$driver getInst]
      if { [string match PAD* [[$driver_inst getMaster] getType]] } {
        lappend pads $driver_inst
        break
      }
      if { ![regexp {^sg13g2_(buf|inv)} [[$driver_inst getMaster] getName]] } {
        break
      }
      set net [[$driver_inst findITerm A] getNet]
    }
  }
  foreach pad $pads {
    if { [$pad getName] != "pad_clk" } {
      return $pad
    }
  }
  return [lindex $pads 0]
}

# Each remaining domain starts in the chain nearest to its clock's pad, a
# digitizer port's domain thus in that port's own chain
dict for {domain members} $side_groups {
  set pad [source_pad [lindex $domain 0]]
  if { $pad != "" && $pad != "NULL" } {
    set home [center_of $pad]
  } else {
    set home [centroid $members]
  }
  while { [llength $members] > 0 } {
    set need [tcl::mathfunc::min {*}[lmap inst $members { weight $inst }]]
    set open {}
    for { set chain 0 } { $chain < $chain_count } { incr chain } {
      if { $room($chain) >= $need } {
        lappend open $chain $chain_start_place($chain)
      }
    }
    if { $open == {} } {
      utl::error FLW 736 "No chain has room for domain [join $domain :]."
    }
    set chain [nearest $home $open]
    set keyed {}
    foreach inst $members {
      lappend keyed [list [distance [dict get $flop_place $inst] $chain_start_place($chain)] $inst]
    }
    set keyed [lsort -real -index 0 $keyed]
    set part {}
    set members {}
    foreach item $keyed {
      set inst [lindex $item 1]
      if { [weight $inst] <= $room($chain) } {
        lappend part $inst
        incr room($chain) -[weight $inst]
      } else {
        lappend members $inst
      }
    }
    lappend leading($chain) [list $domain $part]
  }
}

# Share the largest domain out by angle round the core's centre, clockwise
# from the north-west, so that chain 0 takes the north, 1 the east, 2 the
# south and 3 the west, each with the count left to fill it
set core [$block getCoreArea]
set center_x [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
set center_y [expr { ([$core yMin] + [$core yMax]) / 2.0 }]
set keyed {}
foreach inst $bulk {
  lassign [dict get $flop_place $inst] x y
  set angle [expr { 135.0 - atan2($y - $center_y, $x - $center_x) * 180.0 / acos(-1) }]
  set angle [expr { fmod($angle + 720.0, 360.0) }]
  lappend keyed [list $angle $inst]
}
set queue [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set bulk_part($chain) {}
  while { $room($chain) > 0 } {
    # Take the next flop by angle that fits, since a synchronizer does not
    # fit a chain's last place
    set index 0
    while { $index < [llength $queue] && [weight [lindex $queue $index]] > $room($chain) } {
      incr index
    }
    if { $index == [llength $queue] } {
      utl::error FLW 737 "The largest domain cannot fill chain $chain."
    }
    set inst [lindex $queue $index]
    lappend bulk_part($chain) $inst
    incr room($chain) -[weight $inst]
    set queue [lreplace $queue $index $index]
  }
}
if { [llength $queue] > 0 } {
  utl::error FLW 737 "[llength $queue] flops of the largest domain are on no chain."
}

# Order a group by walking to the nearest flop not yet taken
proc walk { members start } {
  upvar flop_place flop_place
  set order {}
  set here $start
  set left {}
  foreach inst $members {
    lappend left $inst [dict get $flop_place $inst]
  }
  while { [llength $left] > 0 } {
    set next [nearest $here $left]
    lappend order $next
    set here [dict get $flop_place $next]
    set left [dict remove $left $next]
  }
  return $order
}

# Order each chain: leading groups (falling edge first), the largest domain,
# then the output domain, coming in towards the output flop
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set groups [lsort -index 0 -command {apply {{a b} {
    set a_fall [expr { [lindex $a 1] == "fall" }]
    set b_fall [expr { [lindex $b 1] == "fall" }]
    expr { $b_fall - $a_fall }
  }}} $leading($chain)]
  set order {}
  set here $chain_start_place($chain)
  foreach group $groups {
    set part [walk [lindex $group 1] $here]
    set order [concat $order $part]
    set here [dict get $flop_place [lindex $order end]]
  }
  set order [concat $order [walk $bulk_part($chain) $here]]
  set here [dict get $flop_place $chain_end($chain)]
  set ending [lreverse [walk $tail($chain) $here]]
  set chain_order($chain) {}
  foreach inst [concat $order $ending [list $chain_end($chain)]] {
    lappend chain_order($chain) $inst
    if { [dict exists $follower $inst] } {
      lappend chain_order($chain) [dict get $follower $inst]
    }
  }
}

# Wire the chains. A lockup latch goes wherever a flop hands its bit to
# another tree on the same edge, open while the launching flop's clock pin
# is low. A falling edge launches half a cycle before the next rising edge,
# so that step needs none. Each latch's reset is held off by a tie cell of
# its own.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockup_count 0
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of blesbok_tcs, generated by flow/scan_stitch.tcl"
puts $chain_file "# Each chain: 'chain N SCAN_INPUT SCAN_OUTPUT FLOPS', then its elements from the"
puts $chain_file "# scan input on: 'flop INSTANCE CLOCK_ROOT:EDGE' or 'lockup INSTANCE'"
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order $chain_order($chain)
  set lockups_here 0
  set lines {}
  set source $scan_in($chain)
  set previous {}
  foreach inst $order {
    set domain [dict get $flop_domain $inst]
    if { $previous != {} && [dict get $flop_domain $previous] != $domain } {
      set previous_edge [lindex [dict get $flop_domain $previous] 1]
      set edge [lindex $domain 1]
      if { $previous_edge == "rise" && $edge == "fall" } {
        utl::error FLW 735 "Chain $chain passes from a rising to a falling edge at [$inst getName]."
      }
      if { $previous_edge == $edge } {
        set name scan_lockup_${chain}_$lockups_here
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        lassign [dict get $flop_place $previous] x y
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        set tie_net [odb::dbNet_create $block ${name}_reset]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $source
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $latch_net
        set source $latch_net
        lappend lines "lockup $name"
        incr lockups_here
      }
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [[$inst findITerm Q] getNet]
    lappend lines "flop [plain_name $inst] [string map {\\ {}} [join $domain :]]"
    set previous $inst
  }
  incr lockup_count $lockups_here
  puts $chain_file "chain $chain dig${chain}_data\[0\] trig_data\[$chain\] [llength $order]"
  foreach line $lines {
    puts $chain_file $line
  }
  puts "Scan chain $chain: [llength $order] flops, $lockups_here lockup latches"
}
close $chain_file
puts "Scan stitch: $total flops in $chain_count chains, $lockup_count lockup latches"

# Check that each synchronizer's first stage feeds its second stage alone
dict for {first second} $follower {
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $second } {
      utl::error FLW 739 "Synchronizer stage [plain_name $first] also feeds [plain_name [$iterm getInst]]."
    }
  }
}

# Build the scan enable tree. The functional constraints hold scan_en at 0,
# so repair leaves its net alone; the tree is built here instead. Its loads
# (scan flops and clock gates' test enables) are cut across the longer side
# into groups of at most the kit's fan-out of 8, and each group gets a
# buffer at its centre; the buffers are grouped the same way, level by
# level, up to the pad.
set enable_net [[[$block findInst pad_scan_en] findITerm p2c] getNet]
set items {}
foreach iterm [$enable_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend items [list $iterm {*}[center_of [$iterm getInst]]]
  }
}

proc split_items { items limit } {
  set count [llength $items]
  if { $count <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set x_span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set y_span [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $x_span >= $y_span ? 1 : 2 }]
  set sorted [lsort -integer -index $index $items]
  set groups [expr { ($count + $limit - 1) / $limit }]
  set cut [expr { round($count * ($groups / 2) / double($groups)) }]
  return [concat [split_items [lrange $sorted 0 [expr { $cut - 1 }]] $limit] \
    [split_items [lrange $sorted $cut end] $limit]]
}

set buffer_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set level 0
set buffer_count 0
while { [llength $items] > 8 } {
  set master [$db findMaster [lindex $buffer_masters [expr { min($level, 2) }]]]
  set next_items {}
  set group_index 0
  foreach group [split_items $items 8] {
    set name scan_enable_${level}_$group_index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    lappend next_items [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffer_count
  }
  set items $next_items
  incr level
}
foreach item $items {
  set iterm [lindex $item 0]
  if { [$iterm getNet] != $enable_net } {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
puts "Scan enable: $buffer_count buffers in $level levels, [llength $items] at the pad"

# Connect the supplies of the cells added here
global_connect
