# Picture of the trigger-mask ECO's area

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Read the ECO's cells and nets from its summary
set cells {}
set endpoints {}
set nets {}
set stream [open $::env(SUMMARY_FILE)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^taken (\S+) } $line -> name] } {
    lappend cells $name
  } elseif { [regexp {^pin (\S+)/[^/ ]+ moved} $line -> name] } {
    lappend endpoints $name
  } elseif { [regexp {^rerouted (\S+)$} $line -> name] } {
    lappend nets $name
  }
}
close $stream
puts "ECO picture: [llength $cells] cells, [llength $nets] nets"

# Find them by their names without escapes
set found_cells {}
set found_endpoints {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { $name in $cells } {
    lappend found_cells $inst
  } elseif { $name in $endpoints } {
    lappend found_endpoints $inst
  }
}
set found_nets {}
foreach net [$block getNets] {
  if { [string map {\\ {}} [$net getName]] in $nets } {
    lappend found_nets $net
  }
}
if { [llength $found_cells] != [llength $cells] || [llength $found_nets] != [llength $nets] } {
  error "ECO picture: found [llength $found_cells] of [llength $cells] cells and [llength $found_nets] of [llength $nets] nets"
}

# Frame the cells, the rerouted wires and the cal macro with a margin
set boxes {}
foreach inst $found_cells {
  lappend boxes [$inst getBBox]
}
foreach net $found_nets {
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
}
set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set margin [ord::microns_to_dbu 80]
set area [lmap value [list [expr { $x1 - $margin }] [expr { $y1 - $margin }] \
  [expr { $x2 + $margin }] [expr { $y2 + $margin }]] { ord::dbu_to_microns $value }]

# Show the ECO's nets alone, and highlight them and its cells over the placed cells
foreach net $found_nets {
  gui::focus_net $net
  gui::highlight_net [$net getName] 1
}
foreach inst [concat $found_cells $found_endpoints] {
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  set label [regsub {\$_.*} [lindex [split [string map {\\ {}} [$inst getName]] /] end] {}]
  gui::add_label [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $label
}
set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200 }]
puts "Writing $::env(IMAGE_FILE)"
save_image -area $area -resolution [expr { ([lindex $area 2] - [lindex $area 0]) / double($width) }] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
