# Rows and keep-outs

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Reserve the monitor corner: no cells, rows, wires or grid
set corner_x1 [$core xMin]
set corner_y1 [$core yMin]
set corner_x2 [expr { $corner_x1 + round($::env(MONITOR_CORNER) * $dbu) }]
set corner_y2 [expr { $corner_y1 + round($::env(MONITOR_CORNER) * $dbu) }]
odb::dbBlockage_create $block $corner_x1 $corner_y1 $corner_x2 $corner_y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $corner_x1 $corner_y1 $corner_x2 $corner_y2
}

# Cut the rows round the macros
lassign $::env(MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Cut a row out of one rectangle, keeping whole sites on both sides
proc cut_row { row x1 x2 } {
  set block [$row getBlock]
  set site [$row getSite]
  set site_width [$site getWidth]
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set direction [$row getDirection]
  set name [$row getName]
  set left_sites [expr { max(0, ($x1 - $origin_x) / $site_width) }]
  set right_start [expr { $origin_x + (($x2 - $origin_x + $site_width - 1) / $site_width) * $site_width }]
  set right_sites [expr { ([$box xMax] - $right_start) / $site_width }]
  odb::dbRow_destroy $row
  if { $left_sites > 0 } {
    odb::dbRow_create $block ${name}_left $site $origin_x $origin_y $orient $direction \
      $left_sites $site_width
  }
  if { $right_sites > 0 } {
    odb::dbRow_create $block ${name}_right $site $right_start $origin_y $orient $direction \
      $right_sites $site_width
  }
}

# Cut the rows under every hard placement blockage that takes no cells
set cut 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] || [$blockage getMaxDensity] > 0 } {
    continue
  }
  set area [$blockage getBBox]
  set again 1
  while { $again } {
    set again 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]
           && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] } {
        cut_row $row [$area xMin] [$area xMax]
        incr cut
        set again 1
        break
      }
    }
  }
}
puts "Rows: $cut cut under blockages, [llength [$block getRows]] left"
