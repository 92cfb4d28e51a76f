# Macro column

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set core_y [expr { [[$block getCoreArea] yMin] / double($dbu) }]

# Find the macro inside a memory wrapper, whatever separator the netlist uses
proc find_memory { wrapper master } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" $name] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 710 "Expected one $master in $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

# Stack the column from the bottom up. Each entry gives the space below the
# macro, its wrapper and its orientation: R0 keeps the pins on the lower
# edge and MX turns them up, so that facing pairs share a channel. The
# 13 um spaces between backs, which have no pins, bring the column to the
# planned 270 to 1330 um.
set column {
  {60 u_cal   TABLE_MACRO R0}
  {13 u_hist3 HIST_MACRO  MX}
  {80 u_hist2 HIST_MACRO  R0}
  {13 u_coef1 TABLE_MACRO MX}
  {60 u_coef0 TABLE_MACRO R0}
  {13 u_hist1 HIST_MACRO  MX}
  {80 u_hist0 HIST_MACRO  R0}
}
set column_bottom 270.0
set column_x [expr { $core_x + $::env(WEST_STRIP) }]

# Start the column on a line of the global router's grid, whose cells are
# 15 tracks (7.2 um) wide from the die's origin. A macro edge inside a grid
# cell leaves that cell a few tracks, which the wires along the column's
# west side overflowed.
set grid_cell 7.2
set column_x [expr { ceil($column_x / $grid_cell - 1e-6) * $grid_cell }]

set y [expr { $core_y + $column_bottom }]
set previous_top {}
foreach entry $column {
  lassign $entry space wrapper master_variable orientation
  set inst [find_memory $wrapper $::env($master_variable)]
  set master [$inst getMaster]
  set height [expr { [$master getHeight] / double($dbu) }]
  set width [expr { [$master getWidth] / double($dbu) }]
  set y [expr { $y + $space }]

  # Snap to the site width and the horizontal track pitch
  set x [expr { $core_x + round(($column_x - $core_x) / 0.48) * 0.48 }]
  set y [expr { $core_y + round(($y - $core_y) / 0.42) * 0.42 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set placed $wrapper [list $x $y [expr { $x + $width }] [expr { $y + $height }]]
  puts [format "Macro %-8s %-4s at (%.2f, %.2f) core, %.2f x %.2f" $wrapper $orientation \
    [expr { $x - $core_x }] [expr { $y - $core_y }] $width $height]

  # Keep cells out of the narrow space between two backs
  if { $previous_top != {} && $space < 20 } {
    set right [expr { $x + max($width, $previous_width) }]
    create_blockage -region [list $x $previous_top $right $y]
  }
  set y [expr { $y + $height }]
  set previous_top $y
  set previous_width $width
}

# Keep the channels' mouths free of cells during global placement: every
# wire between a channel's pins and the spine passes through them
set mouth $::env(CHANNEL_MOUTH)
foreach {lower upper} {u_hist1 u_hist0 u_coef1 u_coef0 u_hist3 u_hist2} {
  lassign [dict get $placed $lower] x1 y1 x2 bottom
  lassign [dict get $placed $upper] ux1 top ux2 uy2
  set east [expr { max($x2, $ux2) }]
  create_blockage -soft -region [list [expr { $east - $mouth }] $bottom [expr { $east + $mouth }] $top]
}

# Keep the placement thin beside the macros' corners. Wires that pass the
# column crowd round its corners, and at full density the repair buffers
# there left the global routes over capacity. The boxes stay clear of the
# rows along the pin edges, where the tie cells are locked. At 30% and
# 40 um some edges beside the coefficient pair's corners still overflowed.
set corner_reach 50.0
foreach wrapper [dict keys $placed] {
  lassign [dict get $placed $wrapper] x1 y1 x2 y2
  foreach {x_low x_high} [list [expr { $x1 - $corner_reach }] $x1 $x2 [expr { $x2 + $corner_reach }]] {
    foreach y [list $y1 $y2] {
      create_blockage -region [list $x_low [expr { $y - $corner_reach }] $x_high \
        [expr { $y + $corner_reach }]] -max_density 20
    }
  }
}
