# Floorplan and scan check

# Read the settings the layout was made with
proc read_settings { path } {
  set settings [dict create]
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $stream
  return $settings
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    error "flow settings lack $name"
  }
  set value [dict get $settings $name]
  if { [string match {*$(*} $value] } {
    error "flow setting $name is not a plain value: $value"
  }
  return $value
}

# Read the misses of this check that the pending list names, as floorplan-ITEM rows
set pending [dict create]
if { [info exists ::env(PENDING_FILE)] } {
  set stream [open $::env(PENDING_FILE)]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^floorplan-([a-z_]+)\s+(.*)$} $line -> name reason] } {
      dict set pending $name $reason
    }
  }
  close $stream
}

# A listed miss is open and does not fail the check, but a listed item that passes does
set failures 0
set opens 0
set reported {}
proc verdict { name ok detail } {
  global failures
  global opens
  global reported
  global pending
  lappend reported $name
  if { [info exists ::env(CHECK_ITEMS)] && $name ni $::env(CHECK_ITEMS) } {
    return
  }
  if { $ok && [dict exists $pending $name] } {
    puts "FAIL  $name: $detail, which passes, but the pending list still names it"
    incr failures
  } elseif { $ok } {
    puts "PASS  $name: $detail"
  } elseif { [dict exists $pending $name] } {
    puts "OPEN  $name: $detail (pending: [dict get $pending $name])"
    incr opens
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 }]
}

# Segments of the routed signal nets in a DEF file: layer x1 y1 x2 y2
proc routed_segments { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  set segments {}
  if { $start < 0 } {
    return $segments
  }
  foreach line [split [string range $text $start $end] "\n"] {
    if { ![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*)$} $line -> layer rest] } {
      continue
    }
    # Drop patches, whose RECT corners are offsets from the last point, not points
    regsub -all {RECT\s*\([^)]*\)} $rest {} rest
    set previous {}
    foreach {whole x y} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
      if { $previous != {} } {
        lassign $previous px py
        if { $x == "*" } { set x $px }
        if { $y == "*" } { set y $py }
        lappend segments [list $layer [expr { min($px, $x) }] [expr { min($py, $y) }] \
          [expr { max($px, $x) }] [expr { max($py, $y) }]]
      } else {
        lappend segments [list $layer $x $y $x $y]
      }
      set previous [list $x $y]
    }
  }
  return $segments
}

puts "Checking $::env(DEF_FILE) against $::env(CONFIG_FILE)"
set settings [read_settings $::env(CONFIG_FILE)]
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [$core xMin]
set core_y [$core yMin]
set corner [expr { round([setting MONITOR_CORNER] * $dbu) }]
set strip [expr { round([setting WEST_STRIP] * $dbu) }]
set corner_box [list $core_x $core_y [expr { $core_x + $corner }] [expr { $core_y + $corner }]]

# Utilization: standard cells after scan and macros over the core less the
# monitor corner
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] == "CORE" && ![regexp {^sg13g2_(fill|decap)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) - pow([setting MONITOR_CORNER], 2) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set target [setting UTILIZATION_TARGET_PCT]
set tolerance [setting UTILIZATION_TOLERANCE_PCT]
verdict utilization [expr { abs($utilization - $target) <= $tolerance }] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core less corner %.0f um2), target %s +- %s" \
    $utilization $cell_area $macro_area $core_area $target $tolerance]

# Monitor corner: no cells, rows, wires or grid
set inside {}
foreach inst [$block getInsts] {
  if { [overlaps [$inst getBBox] {*}$corner_box] } {
    lappend inside [$inst getName]
  }
}
verdict corner_cells [expr { $inside == {} }] "[llength $inside] instances in the monitor corner [lrange $inside 0 4]"
set inside 0
foreach row [$block getRows] {
  if { [overlaps [$row getBBox] {*}$corner_box] } {
    incr inside
  }
}
verdict corner_rows [expr { $inside == 0 }] "$inside rows in the monitor corner"
set signal_shapes 0
set grid_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [overlaps $sbox {*}$corner_box] } {
        if { [$net isSpecial] && [$net getSigType] in {POWER GROUND} } {
          incr grid_shapes
        } else {
          incr signal_shapes
        }
      }
    }
  }
}
set segments [routed_segments $::env(DEF_FILE)]
lassign $corner_box cx1 cy1 cx2 cy2
foreach segment $segments {
  lassign $segment layer x1 y1 x2 y2
  if { $x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1 } {
    incr signal_shapes
  }
}
verdict corner_routing [expr { $signal_shapes == 0 }] \
  "$signal_shapes signal wires in the monitor corner, of [llength $segments] routed segments"
verdict corner_grid [expr { $grid_shapes == 0 }] "$grid_shapes grid shapes in the monitor corner"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] <= [lindex $corner_box 0] && [$box yMin] <= [lindex $corner_box 1]
       && [$box xMax] >= [lindex $corner_box 2] && [$box yMax] >= [lindex $corner_box 3] } {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if { [lsearch -exact $blocked $layer] < 0 } {
    lappend open $layer
  }
}
verdict corner_blockage [expr { $open == {} }] "routing blockages over the corner; open: [join $open { }]"

# West strip: rows and no macro between the core's west edge and the column
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] < $core_x + $strip && [$box yMin] >= $core_y + $corner } {
    incr strip_rows
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK"
       && [overlaps [$inst getBBox] $core_x $core_y [expr { $core_x + $strip }] [$core yMax]] } {
    lappend intruders [$inst getName]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set needed [expr { ([$core dy] - $corner) / $row_height / 2 }]
verdict west_strip [expr { $intruders == {} && $strip_rows >= $needed }] \
  "$strip_rows rows in the [setting WEST_STRIP] um strip (at least $needed), macros in it: [llength $intruders]"

# Pads on their edges, as the interface description gives them
set stream [open $::env(INTERFACE_FILE)]
set text [read $stream]
close $stream
regexp {\nPins\n-+\n(.*?)\n[A-Z][^\n]*\n-+\n} $text -> text
set port_edge [dict create]
set ports {}
foreach line [split $text "\n"] {
  if { [regexp {^\s*\* - (``.*)$} $line -> cell] } {
    set ports [regexp -all -inline {``([a-z0-9_]+)(?:\[[0-9:]+\])?``} $cell]
  } elseif { [regexp {^\s*- (north|east|south|west)\s*$} $line -> edge] && $ports != {} } {
    foreach {whole port} $ports {
      dict set port_edge $port $edge
    }
    set ports {}
  }
}
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]
set misplaced {}
set pads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match PAD* [$master getType]] || [$master getType] == "PAD_SPACER"
       || ![string match pad_* [$inst getName]] } {
    continue
  }
  incr pads
  set name [$inst getName]
  if { [regexp {^pad_(?:vdd|vss|iovdd|iovss)_(north|east|south|west)$} $name -> expected] } {
  } elseif { [regexp {^pad_(.*?)[0-9]*$} $name -> port] && [dict exists $port_edge $port] } {
    set expected [dict get $port_edge $port]
  } elseif { [dict exists $port_edge [string range $name 4 end]] } {
    set expected [dict get $port_edge [string range $name 4 end]]
  } else {
    lappend misplaced "$name (not in the interface)"
    continue
  }
  set box [$inst getBBox]
  set distances [list north [expr { $die_y2 - [$box yMax] }] east [expr { $die_x2 - [$box xMax] }] \
    south [expr { [$box yMin] - $die_y1 }] west [expr { [$box xMin] - $die_x1 }]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if { $edge != $expected } {
    lappend misplaced "$name on $edge, not $expected"
  }
}
verdict pad_edges [expr { $misplaced == {} && $pads == 61 }] \
  "$pads pads, [llength $misplaced] off their edge [lrange $misplaced 0 3]"

# Macros turned by quarter turns would lay their Metal4 supply pins across
# the Metal5 straps
set turned {}
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    incr macros
    if { [$inst getOrient] ni {R0 MX MY R180} } {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
}
verdict macro_orientation [expr { $turned == {} && $macros == 7 }] "$macros macros, turned: [join $turned {, }]"

# Scan chains: trace each from its scan input through the scan data pins,
# lockup latches included, and compare with the chain list
# Scan data pins and latch inputs that a net reaches through buffers and
# inverters, each with the number of inversions on the way
proc next_element { net } {
  set found {}
  set nets [list [list $net 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets end] net inversions
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if { ($pin == "SCD" && [string match sg13g2_sdf* $master])
           || ($pin == "D" && [string match sg13g2_dl* $master]) } {
        lappend found [list $iterm $inversions]
      } elseif { $pin == "A" && [regexp {^sg13g2_(buf|dlygate|inv)} $master] } {
        set output [lindex [lmap item [[$iterm getInst] getITerms] {
          expr { [$item isOutputSignal] ? [$item getNet] : [continue] } }] 0]
        if { $output != "" && $output != "NULL" } {
          lappend nets [list $output [expr { $inversions + [string match sg13g2_inv* $master] }]]
        }
      }
    }
  }
  return $found
}

# Whether a net reaches a pin through buffers and inverter pairs
proc reaches { net pin } {
  foreach item [next_pins $net] {
    lassign $item iterm inversions
    if { $iterm == $pin && $inversions % 2 == 0 } {
      return 1
    }
  }
  return 0
}

proc next_pins { net } {
  set found {}
  set nets [list [list $net 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets end] net inversions
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lappend found [list $iterm $inversions]
      set master [[[$iterm getInst] getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv)} $master] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [list [$output getNet] [expr { $inversions + [string match sg13g2_inv* $master] }]]
          }
        }
      }
    }
  }
  return $found
}
set lengths {}
set chain_problems {}
set traced 0
for { set chain 0 } { $chain < 4 } { incr chain } {
  set net [[[$block findInst pad_dig${chain}_data0] findITerm p2c] getNet]
  set length 0
  set last "NULL"
  while { $net != "NULL" } {
    set next [next_element $net]
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      lappend chain_problems "chain $chain forks at [$net getName]"
      break
    }
    lassign [lindex $next 0] iterm inversions
    if { $inversions % 2 } {
      lappend chain_problems "chain $chain inverts at [$net getName]"
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      incr length
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  incr traced $length
  set out_pin [[$block findInst pad_trig_data$chain] findITerm c2p]
  if { $last == "NULL" || ![reaches [[$last findITerm Q] getNet] $out_pin] } {
    lappend chain_problems "chain $chain does not end on the flop that drives trig_data\[$chain\]"
  } elseif { [string match *stage1* [$last getName]] } {
    lappend chain_problems "chain $chain ends on a synchronizer's first stage"
  }
}
# Spare flops (flow/spares.tcl) are in no chain by plan
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    if { [string match spare_* [$inst getName]] } {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set listed {}
if { [file exists $::env(CHAIN_FILE)] } {
  set stream [open $::env(CHAIN_FILE)]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^chain ([0-9]+) \S+ \S+ ([0-9]+)$} $line -> chain count] } {
      lappend listed $count
    }
  }
  close $stream
} else {
  lappend chain_problems "no chain list $::env(CHAIN_FILE)"
}
if { $listed != $lengths } {
  lappend chain_problems "chain list gives [join $listed /]"
}
if { $traced != $scan_flops } {
  lappend chain_problems "[expr { $scan_flops - $traced }] scan flops on no chain"
}
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
verdict scan_chains [expr { $chain_problems == {} && $spread <= 1 }] \
  "lengths [join $lengths /] of $scan_flops scan flops, $spare_flops spare flops apart [join $chain_problems {; }]"

# TopMetal2 spacing of the grid (the kit's TM2.bR): lines that run side by
# side for over 50 um keep 5 um apart where one is wider than 5 um
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] == "TopMetal2" } {
        lappend shapes [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set wide [expr { 5 * $dbu }]
set space [expr { 5 * $dbu }]
set run [expr { 50 * $dbu }]
set close {}
for { set i 0 } { $i < [llength $shapes] } { incr i } {
  lassign [lindex $shapes $i] net_a ax1 ay1 ax2 ay2
  for { set j [expr { $i + 1 }] } { $j < [llength $shapes] } { incr j } {
    lassign [lindex $shapes $j] net_b bx1 by1 bx2 by2
    if { min($ax2 - $ax1, $ay2 - $ay1) <= $wide && min($bx2 - $bx1, $by2 - $by1) <= $wide } {
      continue
    }
    set x_gap [expr { max($bx1 - $ax2, $ax1 - $bx2) }]
    set y_gap [expr { max($by1 - $ay2, $ay1 - $by2) }]
    set x_run [expr { min($ax2, $bx2) - max($ax1, $bx1) }]
    set y_run [expr { min($ay2, $by2) - max($ay1, $by1) }]
    if { ($y_gap > 0 && $y_gap < $space && $x_run > $run) || ($x_gap > 0 && $x_gap < $space && $y_run > $run) } {
      lappend close "$net_a/$net_b at ([expr { $ax1 / $dbu }], [expr { $ay1 / $dbu }])"
    }
  }
}
verdict tm2_spacing [expr { $close == {} }] \
  "[llength $shapes] TopMetal2 grid shapes, [llength $close] pairs closer than 5 um [lrange $close 0 3]"

# Routing layers: signals on Metal1 to Metal5 only
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
set high_wires 0
foreach segment $segments {
  if { [lsearch -exact $allowed [lindex $segment 0]] < 0 } {
    incr high_wires
  }
}
verdict routing_layers [expr { $low in $allowed && $high == "Metal5" && $high_wires == 0 }] \
  "signal layers $low to $high, $high_wires wire segments above Metal5"

# Macros: placed, inside the core and clear of each other
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside_core [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                          [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }]
  if { ![$inst isPlaced] || !$inside_core } {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    if { $other != $inst && [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] \
                               [[$other getBBox] xMax] [[$other getBBox] yMax]] } {
      lappend illegal [$inst getName]
    }
  }
}
verdict macros_legal [expr { [llength $macros] == 7 && $illegal == {} }] \
  "[llength $macros] macros, [llength [lsort -unique $illegal]] placed badly [lrange [lsort -unique $illegal] 0 3]"

# Supplies: every supply pin of every instance on a supply net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {POWER GROUND} } {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies_connected [expr { $open_supplies == {} }] \
  "[llength $open_supplies] supply pins not on a supply net [lrange $open_supplies 0 3]"

# Fail on an asked-for item that no check reported
set reported [concat {} $reported]
if { [info exists ::env(CHECK_ITEMS)] } {
  foreach name $::env(CHECK_ITEMS) {
    if { $name ni $reported } {
      puts "FAIL  $name: no such check"
      incr failures
    }
  }
}

if { $failures > 0 } {
  puts "Floorplan check: $failures checks failed"
  exit 1
}
if { $opens > 0 } {
  puts "Floorplan check: all passed but $opens open, which the pending list names"
} else {
  puts "Floorplan check: all passed"
}
