# Routing tracks

# Start the tracks of Metal1 to Metal5 at the core's corner, on the cells'
# own grid (0.48 um sites, 0.42 um pin rows), so that every row, flipped or
# not, sees its pins on track.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x_offset [expr {fmod([$core xMin] / double($dbu), 0.48)}]
set y_offset [expr {fmod([$core yMin] / double($dbu), 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}

# Keep the kit's tracks on the top metals
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
