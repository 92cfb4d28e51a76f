# Reset distribution

# Estimate wires as the routed extraction finds them, for the repair that
# follows this step
source $::env(FLOW_DIR)/wire_rc.tcl

set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $::env(RESET_LEAF_BUFFER)]
set trunk_master [[ord::get_db] findMaster $::env(RESET_TRUNK_BUFFER)]
if { $leaf_master == "NULL" || $trunk_master == "NULL" } {
  utl::error FLW 752 "Reset buffer $::env(RESET_LEAF_BUFFER) or $::env(RESET_TRUNK_BUFFER) is not in the library."
}

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc guide_of { inst } {
  set group [$inst getGroup]
  return [expr { $group == "NULL" ? "" : [$group getName] }]
}

# Split items {pin x y guide} into groups of at most size, cutting across
# the longer side each time, in proportion to the number of groups on each
# side
proc split_groups { items size } {
  set count [llength $items]
  if { $count <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $items]
  set groups [expr { ($count + $size - 1) / $size }]
  set first [expr { round(double($count) * ($groups / 2) / $groups) }]
  return [concat [split_groups [lrange $sorted 0 [expr { $first - 1 }]] $size] \
    [split_groups [lrange $sorted $first end] $size]]
}

proc centroid { items } {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr { $sum_x / [llength $items] }] [expr { $sum_y / [llength $items] }]]
}

# Move a point that lies in a guide's box just outside it, to the nearest
# side that no other box covers. The detailed placer keeps every cell that
# is not a member out of a guide, and moved such cells by up to 850 um.
proc outside_guides { x y boxes clearance } {
  set inside {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
      set inside $box
    }
  }
  if { $inside == {} } {
    return [list $x $y]
  }
  lassign $inside x1 y1 x2 y2
  set candidates [list [list [expr { $x1 - $clearance }] $y] [list [expr { $x2 + $clearance }] $y] \
    [list $x [expr { $y1 - $clearance }]] [list $x [expr { $y2 + $clearance }]]]
  set best [list $x $y]
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate candidate_x candidate_y
    set free 1
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if { $candidate_x > $x1 && $candidate_x < $x2 && $candidate_y > $y1 && $candidate_y < $y2 } {
        set free 0
      }
    }
    set distance [expr { abs($candidate_x - $x) + abs($candidate_y - $y) }]
    if { $free && ($best_distance == {} || $distance < $best_distance) } {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Find the reset synchronizers: a bypass multiplexer u_cell whose A0 input
# comes straight from the stage2 flop beside it
set synchronizers {}
foreach inst [$block getInsts] {
  if { ![regexp {^(.*)/u_cell$} [plain_name $inst] -> prefix] || [$inst findITerm A0] == "NULL" } {
    continue
  }
  set input_net [[$inst findITerm A0] getNet]
  if { $input_net == "NULL" } {
    continue
  }
  set driver [driver_of $input_net]
  if { $driver != "NULL" && [string first $prefix/stage2 [plain_name [$driver getInst]]] == 0 } {
    lappend synchronizers [list $prefix $inst]
  }
}
if { [llength $synchronizers] == 0 } {
  utl::error FLW 751 "No reset synchronizer found (stage2 flop into a u_cell multiplexer)."
}

# Collect the guides' boxes
set guide_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend guide_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clearance [expr { 2 * [$trunk_master getWidth] }]

set fanout $::env(RESET_TREE_FANOUT)
set added 0
foreach synchronizer [lsort -index 0 $synchronizers] {
  lassign $synchronizer prefix multiplexer
  set root [[$multiplexer findITerm X] getNet]
  set tag [string trim [regsub -all {[^A-Za-z0-9]+} [file tail $prefix] _] _]

  # Collect the sinks through the buffers and inverters that synthesis put
  # on the net
  set nets [list [list $root 0]]
  set old_cells {}
  set sinks {}
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    lassign [lindex $nets $index] net inverted
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind] && ![$inst isDoNotTouch] } {
        lappend old_cells $inst
        set output [$inst findITerm [expr { $kind == "buf" ? "X" : "Y" }]]
        lappend nets [list [$output getNet] [expr { $kind == "inv" ? !$inverted : $inverted }]]
      } elseif { $inverted } {
        utl::error FLW 753 "Reset of $prefix reaches [plain_name $inst]/[[$iterm getMTerm] getName] inverted."
      } else {
        lappend sinks [list $iterm {*}[center_of $inst] [guide_of $inst]]
      }
    }
  }

  # Take the old tree out and join every sink to the synchronizer
  foreach item $sinks {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $old_cells {
    odb::dbInst_destroy $inst
  }
  foreach item [lrange $nets 1 end] {
    odb::dbNet_destroy [lindex $item 0]
  }

  # Build the tree from the sinks up. Each level groups its loads by place,
  # at most the kit's fan-out limit to a group, and drives each group from a
  # buffer at the group's centre. Loads of one placement guide are grouped
  # among themselves while they fill more than one buffer, and that buffer
  # joins their guide. The last buffer is fed by the multiplexer.
  set loads $sinks
  set level 0
  set count 0
  set tree {}
  while { [llength $loads] > $fanout || ($level > 0 && [llength $loads] > 1) } {
    incr level
    set master [expr { $level == 1 ? $leaf_master : $trunk_master }]
    set by_guide [dict create]
    foreach item $loads {
      dict lappend by_guide [lindex $item 3] $item
    }
    set clusters {}
    set open {}
    dict for {guide members} $by_guide {
      if { $guide != "" && [llength $members] > $fanout } {
        foreach cluster [split_groups $members $fanout] {
          lappend clusters [list $guide $cluster]
        }
      } else {
        lappend open {*}$members
      }
    }
    if { [llength $open] > 0 } {
      foreach cluster [split_groups $open $fanout] {
        lappend clusters [list "" $cluster]
      }
    }
    set drivers {}
    set index 0
    foreach item $clusters {
      lassign $item guide cluster
      set buffer [odb::dbInst_create $block $master reset_buffer_${tag}_${level}_$index]
      set net [odb::dbNet_create $block reset_net_${tag}_${level}_$index]
      lappend tree $buffer $net
      [$buffer findITerm X] connect $net
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [centroid $cluster] x y
      if { $guide == "" } {
        lassign [outside_guides $x $y $guide_boxes $clearance] x y
      } else {
        [$block findGroup $guide] addInst $buffer
      }
      set box [$buffer getBBox]
      $buffer setLocation [expr { $x - [$box getDX] / 2 }] [expr { $y - [$box getDY] / 2 }]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root
      lappend drivers [list [$buffer findITerm A] $x $y $guide]
      incr index
    }
    incr count $index
    set loads $drivers
  }

  # Keep the placement repairs off the tree. They size every cell for area
  # and took most of these buffers down to buf_1, and rebuilt the upper
  # levels into chains. The placement's last step releases the tree.
  foreach object $tree {
    $object setDoNotTouch 1
  }
  incr added $count
  puts [format "Reset tree %-38s %5d sinks, %3d cells of synthesis removed, %3d buffers in %d levels" \
    $prefix [llength $sinks] [llength $old_cells] $count $level]
}

global_connect
puts "Reset tree: $added buffers on [llength $synchronizers] synchronizer outputs"
