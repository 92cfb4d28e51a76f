# Spare cell check

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "$name is not set"
  }
  return $::env($name)
}

# Read the layout's settings
proc read_settings { path } {
  if { ![file readable $path] } {
    error "no settings file $path"
  }
  set settings [dict create]
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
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
  if { ![string is double -strict $value] || $value <= 0 } {
    error "flow setting $name is not a positive number: $value"
  }
  return $value
}

set failures 0
proc verdict { name ok detail {problems {}} } {
  global failures
  if { $ok } {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
  foreach problem [lrange $problems 0 9] {
    puts "      $problem"
  }
  if { [llength $problems] > 10 } {
    puts "      ... and [expr { [llength $problems] - 10 }] more"
  }
}

set def_file [required_env DEF_FILE]
set config_file [required_env CONFIG_FILE]
set map_file [required_env SPARE_MAP_FILE]
puts "Checking the spare cells of $def_file against $config_file"
set settings [read_settings $config_file]
set reach_um [setting SPARE_REACH]
set flop_reach_um [setting SPARE_FLOP_REACH]

# Load the layout
if { ![file readable $def_file] } {
  error "no layout $def_file"
}
foreach lef [required_env LEF_FILES] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Mix of a cluster: kind, master and the tie level of each input. Only the
# flop is optional.
set plan {
  inv    sg13g2_inv_1     {A low}
  nand2  sg13g2_nand2_1   {A high B high}
  nor2   sg13g2_nor2_1    {A low B low}
  aoi    sg13g2_a21oi_1   {A1 low A2 low B1 low}
  xor    sg13g2_xor2_1    {A low B low}
  mux    sg13g2_mux2_1    {A0 low A1 low S high}
  buf    sg13g2_buf_1     {A low}
  diode0 sg13g2_antennanp {A high}
  diode1 sg13g2_antennanp {A high}
  flop   sg13g2_sdfrbpq_1 {D low SCD low SCE low CLK low RESET_B high}
  tielo0 sg13g2_tielo     {}
  tielo1 sg13g2_tielo     {}
  tiehi  sg13g2_tiehi     {}
}
set gate_kinds {inv nand2 nor2 aoi xor mux buf}
set tie_kinds {tielo0 tielo1 tiehi}
set tie_levels {sg13g2_tielo low sg13g2_tiehi high}
set kinds {}
foreach {kind master pins} $plan {
  lappend kinds $kind
  dict set masters $kind $master
  dict set levels $kind $pins
}

# Tie cells fan out to at most the library's default limit
set tie_fanout 8

# Find the clusters
set clusters [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { [regexp {^spare_([0-9]{3})_([a-z0-9]+)$} $name -> number kind] && $kind in $kinds } {
    dict set clusters $number $kind $inst
  } else {
    lappend strays $name
  }
}
set numbers [lsort [dict keys $clusters]]
puts "Found [llength $numbers] clusters and [llength $strays] other instances named spare_"

# Report the placed cells' area with and without the spares, with the macros over the core and over
# the core less the monitor corner. Fill cells are left out, as the sign-off command counts.
set cell_count 0
set cell_area 0.0
set spare_count 0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  }
  if { ![string match CORE* [$master getType]] || [$master getType] == "CORE_SPACER"
       || [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
    continue
  }
  incr cell_count
  set cell_area [expr { $cell_area + $area }]
  if { [string match spare_* [$inst getName]] } {
    incr spare_count
    set spare_area [expr { $spare_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set corner_area [expr { pow([setting MONITOR_CORNER], 2) }]
set with_core [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set without_core [expr { 100.0 * ($cell_area - $spare_area + $macro_area) / $core_area }]
set with_less [expr { 100.0 * ($cell_area + $macro_area) / ($core_area - $corner_area) }]
set without_less [expr { 100.0 * ($cell_area - $spare_area + $macro_area) / ($core_area - $corner_area) }]
puts [format "NOTE  area: %d placed cells of %.0f um2, %d of them spares of %.0f um2, macros %.0f um2" \
  $cell_count $cell_area $spare_count $spare_area $macro_area]
puts [format "NOTE  utilization: %.1f%% of the core with the spares, %.1f%% without; %s" $with_core $without_core \
  [format "%.1f%% and %.1f%% of the core less the monitor corner" $with_less $without_less]]

# Read the spares taken into use by a metal-only change
set used {}
if { [info exists ::env(SPARE_USED_FILE)] && $::env(SPARE_USED_FILE) != "" } {
  set stream [open $::env(SPARE_USED_FILE)]
  set line_number 0
  foreach line [split [read $stream] "\n"] {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if { $line == "" } {
      continue
    }
    if { ![regexp {^spare_([0-9]{3})_([a-z0-9]+)$} $line -> number kind] || $kind in $tie_kinds
         || ![dict exists $clusters $number $kind] } {
      error "$::env(SPARE_USED_FILE) line $line_number: $line is no spare cell of the layout"
    }
    lappend used $line
  }
  close $stream
  puts "Read [llength $used] spares in use from $::env(SPARE_USED_FILE)"
}

# Check the mix of each cluster
set problems [lmap name $strays { string cat "$name: not a kind of the mix" }]
set flops 0
foreach number $numbers {
  foreach kind $kinds {
    if { ![dict exists $clusters $number $kind] } {
      if { $kind != "flop" } {
        lappend problems "spare_${number}: no $kind"
      }
      continue
    }
    set inst [dict get $clusters $number $kind]
    set master [[$inst getMaster] getName]
    if { $master != [dict get $masters $kind] } {
      lappend problems "[$inst getName]: $master, not [dict get $masters $kind]"
    }
    if { [$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER} } {
      lappend problems "[$inst getName]: not placed"
    }
  }
  if { [dict exists $clusters $number flop] } {
    incr flops
  }
}
set cluster_count [llength $numbers]
verdict mix [expr { $problems == {} && $cluster_count > 0 }] \
  "$cluster_count clusters, $flops with a flop, [llength $used] spares in use, each to hold 7 gates, 2 diodes and 3 tie cells" \
  [expr { $cluster_count > 0 ? $problems : [linsert $problems 0 "no spare clusters"] }]

# Check that every input of a free spare is on its own cluster's tie
proc net_pins { net } {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  return [list $drivers $loads [llength [$net getBTerms]]]
}

set problems {}
set tied_pins 0
dict for {number cells} $clusters {
  dict for {kind inst} $cells {
    if { $kind in $tie_kinds || [$inst getName] in $used } {
      continue
    }
    set expected [dict get $levels $kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] != "INPUT" } {
        continue
      }
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if { $net == "NULL" } {
        lappend problems "$pin: unconnected"
        continue
      }
      lassign [net_pins $net] drivers loads ports
      set driver [lindex $drivers 0]
      if { [llength $drivers] != 1 || $ports > 0 } {
        lappend problems "$pin: net [$net getName] has [llength $drivers] drivers and $ports ports"
        continue
      }
      set driver_inst [$driver getInst]
      set driver_name [$driver_inst getName]
      set driver_master [[$driver_inst getMaster] getName]
      if { ![dict exists $tie_levels $driver_master] } {
        lappend problems "$pin: net [$net getName] is driven by $driver_name ($driver_master), not a tie cell"
        continue
      }
      if { ![regexp "^spare_${number}_tie(lo0|lo1|hi)\$" $driver_name] } {
        lappend problems "$pin: tied by $driver_name, not by its own cluster"
        continue
      }
      set level [dict get $tie_levels $driver_master]
      set planned [expr { [dict exists $expected [$mterm getName]] ? [dict get $expected [$mterm getName]] : "no tie" }]
      if { $level != $planned } {
        lappend problems "$pin: tied $level by $driver_name, planned $planned"
        continue
      }
      incr tied_pins
    }
  }
}

# Check the fan-out of each tie cell
set worst_fanout 0
dict for {number cells} $clusters {
  foreach kind $tie_kinds {
    if { ![dict exists $cells $kind] } {
      continue
    }
    set inst [dict get $cells $kind]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      lassign [net_pins [$iterm getNet]] drivers loads ports
      set worst_fanout [expr { max($worst_fanout, [llength $loads]) }]
      if { [llength $loads] > $tie_fanout } {
        lappend problems "[$inst getName]: drives [llength $loads] pins, more than $tie_fanout"
      }
      if { [llength $drivers] != 1 || $ports > 0 } {
        lappend problems "[$inst getName]: net [[$iterm getNet] getName] has [llength $drivers] drivers and $ports ports"
      }
    }
  }
}
verdict ties [expr { $problems == {} && $tied_pins > 0 }] \
  "$tied_pins spare inputs on their own cluster's ties, at most $worst_fanout pins on a tie (limit $tie_fanout)" $problems

# Check that no free spare drives a load
set problems {}
set outputs 0
dict for {number cells} $clusters {
  dict for {kind inst} $cells {
    if { $kind in $tie_kinds || [$inst getName] in $used } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      set others [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
      if { $others > 0 } {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]: net [$net getName] has $others other pins"
      }
    }
  }
}
verdict unloaded [expr { $problems == {} && $outputs > 0 }] "$outputs spare outputs checked" $problems

# Centres of the free spares of each kind, in half database units, so that
# the centres and distances stay whole numbers
set free [dict create]
dict for {number cells} $clusters {
  dict for {kind inst} $cells {
    if { ($kind in $gate_kinds || $kind == "flop") && [$inst getName] ni $used
         && [$inst getPlacementStatus] in {PLACED FIXED FIRM LOCKED COVER} } {
      set box [$inst getBBox]
      dict lappend free $kind [expr { [$box xMin] + [$box xMax] }] [expr { [$box yMin] + [$box yMax] }] [$inst getName]
    }
  }
}

# Collect the placed cells of the core, less the clusters and the fill
set cells {}
set cell_names {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
    continue
  }
  if { [regexp {^spare_([0-9]{3})_([a-z0-9]+)$} [$inst getName] -> number kind] && [dict exists $clusters $number $kind] } {
    continue
  }
  if { [$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER} } {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  lappend cells [expr { [$box xMin] + [$box xMax] }] [expr { [$box yMin] + [$box yMax] }]
  lappend cell_names [$inst getName]
}
puts "Measuring [llength $cell_names] placed core cells against the free spares"

# Nearest spare of one kind for every cell. The spares are bucketed in
# squares of the reach, so that each cell looks at the nine squares around
# its own and scans them all only when none of those is within reach.
proc nearest_spares { cells spares reach } {
  set buckets [dict create]
  foreach {x y name} $spares {
    dict lappend buckets "[expr { $x / $reach }],[expr { $y / $reach }]" $x $y $name
  }
  set nearby [dict create]
  set worst -1
  set worst_cell -1
  set worst_spare {}
  set beyond {}
  set index 0
  foreach {x y} $cells {
    set column [expr { $x / $reach }]
    set row [expr { $y / $reach }]
    set key "$column,$row"
    if { ![dict exists $nearby $key] } {
      set candidates {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set neighbour "[expr { $column + $dx }],[expr { $row + $dy }]"
          if { [dict exists $buckets $neighbour] } {
            lappend candidates {*}[dict get $buckets $neighbour]
          }
        }
      }
      dict set nearby $key $candidates
    }
    set best -1
    set best_spare {}
    foreach {sx sy name} [dict get $nearby $key] {
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $best < 0 || $distance < $best } {
        set best $distance
        set best_spare $name
      }
    }
    if { $best < 0 || $best > $reach } {
      foreach {sx sy name} $spares {
        set distance [expr { abs($sx - $x) + abs($sy - $y) }]
        if { $best < 0 || $distance < $best } {
          set best $distance
          set best_spare $name
        }
      }
      lappend beyond $index $best
    }
    if { $best > $worst } {
      set worst $best
      set worst_cell $index
      set worst_spare $best_spare
    }
    incr index
  }
  return [list $worst $worst_cell $worst_spare $beyond]
}

# Check the distance rule for each kind
set problems [lmap name $unplaced { string cat "$name: not placed" }]
set missed [dict create]
set start [clock milliseconds]
foreach kind [concat $gate_kinds flop] {
  set reach_limit [expr { $kind == "flop" ? $flop_reach_um : $reach_um }]
  set reach [expr { round(2 * $reach_limit * $dbu) }]
  if { ![dict exists $free $kind] } {
    lappend problems "$kind: no free spare"
    puts [format "  %-5s no free spare" $kind]
    continue
  }
  set spares [dict get $free $kind]
  if { $cell_names == {} } {
    continue
  }
  lassign [nearest_spares $cells $spares $reach] worst worst_cell worst_spare beyond
  set worst_um [expr { $worst / (2.0 * $dbu) }]
  puts [format "  %-5s %3d free, worst %6.1f um (limit %s) at %s from %s" $kind [expr { [llength $spares] / 3 }] \
    $worst_um $reach_limit [lindex $cell_names $worst_cell] $worst_spare]
  foreach {index distance} $beyond {
    dict set missed $index 1
    lappend problems [format "%s: nearest free %s %.1f um away" [lindex $cell_names $index] $kind \
      [expr { $distance / (2.0 * $dbu) }]]
  }
}
# After a metal-only change the cells beside a taken spare reach the next
# cluster's only: SPARE_DISTANCE=report then gives the distances unjudged
set distance_mode [expr { [info exists ::env(SPARE_DISTANCE)] ? $::env(SPARE_DISTANCE) : "judge" }]
if { $distance_mode ni {judge report} } {
  error "SPARE_DISTANCE is $distance_mode, not judge or report"
}
set distance_ok [expr { $problems == {} && $cell_names != {} }]
set distance_detail "[llength $cell_names] core cells, [llength $unplaced] unplaced, [dict size $missed] farther than $reach_um um from a free gate of some kind or $flop_reach_um um from a free flop, [expr { [clock milliseconds] - $start }] ms"
if { $distance_mode == "report" && $unplaced == {} && $cell_names != {} } {
  puts "NOTE  distance, reported and not judged after a metal-only change: $distance_detail"
  foreach problem [lrange $problems 0 9] {
    puts "      $problem"
  }
} else {
  verdict distance $distance_ok $distance_detail \
    [expr { $cell_names != {} ? $problems : [linsert $problems 0 "no placed core cells"] }]
}

# Write the spare map, with the orientations named as in DEF
set def_orients {R0 N R90 W R180 S R270 E MY FN MX FS MYR90 FW MXR90 FE}
set stream [open $map_file w]
puts $stream "# Spare map generated by scripts/spare_check.tcl from $def_file"
puts $stream "cluster,instance,kind,master,x_um,y_um,orientation,state"
set rows 0
foreach number $numbers {
  foreach kind $kinds {
    if { $kind in $tie_kinds || ![dict exists $clusters $number $kind] } {
      continue
    }
    set inst [dict get $clusters $number $kind]
    set box [$inst getBBox]
    puts $stream [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s" $number [$inst getName] $kind [[$inst getMaster] getName] \
      [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu - [$die xMin] / double($dbu) }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu - [$die yMin] / double($dbu) }] \
      [dict get $def_orients [$inst getOrient]] [expr { [$inst getName] in $used ? "used" : "tied" }]]
    incr rows
  }
}
close $stream
verdict spare_map [expr { $rows > 0 }] "$rows spares written to $map_file"

if { $failures > 0 } {
  puts "Spare check: $failures checks failed"
  exit 1
}
puts "Spare check: all passed"
