# Pad and bond list

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]

proc fail { message } {
  puts "FAIL bond_list: $message"
  exit 1
}

proc center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

proc net_name { iterm } {
  if { $iterm == "NULL" || $iterm == "" || [$iterm getNet] == "NULL" } {
    return ""
  }
  return [[$iterm getNet] getName]
}

# Find the pads and bond pads by their cells' class
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type == "COVER" } {
    lappend bond_pads $inst
  } elseif { [string match PAD* $type] && $type != "PAD_SPACER" } {
    lappend pads $inst
  }
}
puts "Found [llength $pads] pads and [llength $bond_pads] bond pads"
set pad_count 61
if { [llength $pads] != $pad_count } {
  fail "[llength $pads] pads, where the package takes $pad_count"
}

# Pair each pad with the bond pad that touches its outer edge. The pairing
# is by shape alone, so it holds wherever the port pins are drawn.
set edges [dict create]
set used {}
foreach pad $pads {
  set name [$pad getName]
  set box [$pad getBBox]
  lassign [center $box] x y

  # Take the edge from the nearest side of the die
  set gaps [dict create \
    west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]

  set found {}
  foreach bond_pad $bond_pads {
    set bond_box [$bond_pad getBBox]
    if { [$bond_box xMin] > [$box xMax] || [$bond_box xMax] < [$box xMin] ||
         [$bond_box yMin] > [$box yMax] || [$bond_box yMax] < [$box yMin] } {
      continue
    }
    lassign [center $bond_box] bond_x bond_y
    set outside [switch $edge {
      north { expr { $bond_y > $y && $bond_x > [$box xMin] && $bond_x < [$box xMax] } }
      south { expr { $bond_y < $y && $bond_x > [$box xMin] && $bond_x < [$box xMax] } }
      east  { expr { $bond_x > $x && $bond_y > [$box yMin] && $bond_y < [$box yMax] } }
      west  { expr { $bond_x < $x && $bond_y > [$box yMin] && $bond_y < [$box yMax] } }
    }]
    if { $outside } {
      lappend found $bond_pad
    }
  }
  if { [llength $found] != 1 } {
    fail "$name on the $edge edge has [llength $found] bond pads at its outer edge, not one"
  }
  set bond_pad [lindex $found 0]
  if { [dict exists $used [$bond_pad getName]] } {
    fail "[$bond_pad getName] is the bond pad of both [dict get $used [$bond_pad getName]] and $name"
  }
  dict set used [$bond_pad getName] $name
  lassign [center [$bond_pad getBBox]] bond_x bond_y

  # Name the signal or supply by the bond pad's net, or else by the pad's
  # outside pin, and check that the two agree where both are connected
  set master [$pad getMaster]
  set bond_net [net_name [lindex [$bond_pad getITerms] 0]]
  set pad_net [net_name [$pad findITerm pad]]
  if { $bond_net != "" && $pad_net != "" && $bond_net != $pad_net } {
    fail "$name is on $pad_net and its bond pad [$bond_pad getName] on $bond_net"
  }
  set net [expr { $bond_net != "" ? $bond_net : $pad_net }]
  if { $net == "" } {
    fail "neither $name nor its bond pad [$bond_pad getName] is on a net"
  }

  # Tell the direction from the pad cell's pins on the core side: p2c
  # drives the core, c2p drives the pad and c2p_en makes it three-state
  set core_pins {}
  foreach pin {p2c c2p c2p_en} {
    if { [$master findMTerm $pin] != "NULL" } {
      lappend core_pins $pin
    }
  }
  set type [$master getType]
  set sig_type [[$block findNet $net] getSigType]
  if { $type in {PAD_POWER PAD_GROUND} && $core_pins == {} && $sig_type in {POWER GROUND} } {
    set direction supply
  } elseif { $type == "PAD_INPUT" && $core_pins == {p2c} } {
    set direction in
  } elseif { $type == "PAD_OUTPUT" && $core_pins == {c2p} } {
    set direction out
  } elseif { $type == "PAD_OUTPUT" && $core_pins == {c2p c2p_en} } {
    set direction "three-state out"
  } else {
    fail "cannot tell the direction of $name: [$master getName] of class $type with core pins {$core_pins} on $sig_type net $net"
  }

  # Check the signal against its port
  if { $direction != "supply" } {
    set bterm [$block findBTerm $net]
    if { $bterm == "NULL" } {
      fail "$name is on $net, which is no port of the chip"
    }
    set port_direction [expr { $direction == "in" ? "INPUT" : "OUTPUT" }]
    if { [$bterm getIoType] != $port_direction } {
      fail "$name is $direction, but port $net is [$bterm getIoType]"
    }
  }

  # Order the pads counter-clockwise, as the leads are numbered
  set along [switch $edge {
    west  { expr { -$y } }
    south { expr { $x } }
    east  { expr { $y } }
    north { expr { -$x } }
  }]
  dict lappend edges $edge [list $along $name $net $direction [$master getName] $edge \
    [ord::dbu_to_microns [expr { round($bond_x - [$die xMin]) }]] \
    [ord::dbu_to_microns [expr { round($bond_y - [$die yMin]) }]]]
}

# Number the leads counter-clockwise from the north end of the west edge.
# The pads of an edge take its middle leads in order, and on an edge with
# an odd number of spare leads the extra one is its last.
set leads_per_edge 16
set rows {}
set unbonded {}
set first_lead 1
foreach edge {west south east north} {
  set edge_pads [expr { [dict exists $edges $edge] ? [lsort -real -index 0 [dict get $edges $edge]] : {} }]
  set spare [expr { $leads_per_edge - [llength $edge_pads] }]
  if { $spare < 0 } {
    fail "[llength $edge_pads] pads on the $edge edge, which has $leads_per_edge leads"
  }
  set first_bonded [expr { $first_lead + $spare / 2 }]
  set last_bonded [expr { $first_bonded + [llength $edge_pads] - 1 }]
  set lead $first_bonded
  foreach pad $edge_pads {
    lappend rows [list $lead {*}[lrange $pad 1 end]]
    incr lead
  }
  for { set lead $first_lead } { $lead < $first_lead + $leads_per_edge } { incr lead } {
    if { $lead < $first_bonded || $lead > $last_bonded } {
      lappend unbonded $lead
    }
  }
  puts [format "%-5s %2d pads on leads %d to %d" $edge [llength $edge_pads] $first_bonded $last_bonded]
  incr first_lead $leads_per_edge
}
puts "Unbonded leads: [join $unbonded {, }]"

# Write the list in lead order
set stream [open $::env(BOND_LIST_FILE) w]
puts $stream "# Pad and bond list of [$block getName], generated by scripts/bond_list.tcl from [file tail $::env(DB_FILE)]"
puts $stream "# Leads counted counter-clockwise from the north end of the west edge, $leads_per_edge a side; unbonded leads [join $unbonded { }]"
puts $stream "# Bond pad centres in um from the die's lower left corner"
puts $stream "lead,pad,signal,direction,cell,edge,bond_x_um,bond_y_um"
foreach row $rows {
  lassign $row lead name net direction cell edge bond_x bond_y
  puts $stream [format "%d,%s,%s,%s,%s,%s,%.3f,%.3f" $lead $name $net $direction $cell $edge $bond_x $bond_y]
}
close $stream
puts "Wrote [llength $rows] pads to $::env(BOND_LIST_FILE)"
