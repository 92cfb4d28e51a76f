# Spare cells

# Clusters stand on a checkerboard lattice (every point of the square one in
# the data path's zones), in rows along the macro channels, and where the rows
# are still out of reach (doc/floorplan.rst, Spare cells). They are fixed
# before the main global placement, after the chains are stitched.

# Sourced inside the flow's procedure: the procedures below share these
global spare_sample_obstacles spare_cx spare_db spare_dbu spare_dense spare_obstacles spare_row_height spare_row_segments spare_row_y0 spare_rows_count spare_samples spare_site_width spare_sites spare_width

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_um { value } {
  return [expr { round($value * $::spare_dbu) }]
}

# The plan's mix: kind, master, then each input pin with its tie net
# (lo0, lo1 or hi). Row 0 and row 1 of a cluster; the flop takes a third row.
set spare_rows {
  {
    {tielo0 sg13g2_tielo {}}
    {inv sg13g2_inv_1 {A lo0}}
    {nand2 sg13g2_nand2_1 {A hi B hi}}
    {nor2 sg13g2_nor2_1 {A lo0 B lo0}}
    {aoi sg13g2_a21oi_1 {A1 lo0 A2 lo0 B1 lo0}}
    {xor sg13g2_xor2_1 {A lo0 B lo0}}
  }
  {
    {tiehi sg13g2_tiehi {}}
    {mux sg13g2_mux2_1 {A0 lo1 A1 lo1 S hi}}
    {buf sg13g2_buf_1 {A lo1}}
    {diode0 sg13g2_antennanp {A hi}}
    {diode1 sg13g2_antennanp {A hi}}
    {tielo1 sg13g2_tielo {}}
  }
}
set spare_flop_row {
  {flop sg13g2_sdfrbpq_1 {D lo1 SCD lo1 SCE lo1 CLK lo1 RESET_B hi}}
}
set spare_tie_pins {tielo0 {L_LO lo0} tielo1 {L_LO lo1} tiehi {L_HI hi}}

foreach row [concat $spare_rows [list $spare_flop_row]] {
  foreach cell $row {
    if { [$spare_db findMaster [lindex $cell 1]] == "NULL" } {
      utl::error FLW 901 "Spare master [lindex $cell 1] is not in the library."
    }
  }
}

# Width of a row of the mix
proc spare_row_width { row } {
  set width 0
  foreach cell $row {
    incr width [[$::spare_db findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}

set spare_core [$spare_block getCoreArea]
set spare_cx [$spare_core xMin]
set spare_cy [$spare_core yMin]

# Rows by their lower edge, each with its segments and orientation
set spare_row_segments [dict create]
set spare_row_height 0
set spare_site_width 0
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set spare_row_height [expr { [$box yMax] - [$box yMin] }]
  set spare_site_width [[$row getSite] getWidth]
}
set spare_row_ys [lsort -integer [dict keys $spare_row_segments]]
set spare_row_y0 [lindex $spare_row_ys 0]

# Obstacles: macros with their halo, hard blockages and fixed cells
set spare_halo [spare_um [lindex $::env(MACRO_HALO) 0]]
set spare_obstacles {}
set spare_macros {}
foreach inst [$spare_block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend spare_obstacles [list [expr { [$box xMin] - $spare_halo }] [expr { [$box yMin] - $spare_halo }] \
      [expr { [$box xMax] + $spare_halo }] [expr { [$box yMax] + $spare_halo }]]
    lappend spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif { [$inst getPlacementStatus] in {FIXED FIRM LOCKED} && [[$inst getMaster] isCore] } {
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Partial blockages take no cluster, but cells may stand there, so their
# rows are sampled for the cover
set spare_sample_obstacles $spare_obstacles
foreach blockage [$spare_block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { [$blockage getMaxDensity] == 0 } {
      lappend spare_sample_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc spare_overlaps { x1 y1 x2 y2 {obstacles spare_obstacles} } {
  foreach box [set ::$obstacles] {
    lassign $box a1 b1 a2 b2
    if { $x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2 } {
      return 1
    }
  }
  return 0
}

# Is the span x1..x2 of the row at y inside one of its segments?
proc spare_in_row { y x1 x2 } {
  if { ![dict exists $::spare_row_segments $y] } {
    return 0
  }
  foreach segment [dict get $::spare_row_segments $y] {
    lassign $segment a b
    if { $x1 >= $a && $x2 <= $b } {
      return 1
    }
  }
  return 0
}

# Row heights and widths of a cluster
set spare_width [expr { max([spare_row_width [lindex $spare_rows 0]], [spare_row_width [lindex $spare_rows 1]], \
  [spare_row_width $spare_flop_row]) }]
set spare_rows_count 3

# Can a cluster stand with its lower-left corner at (x, y)? The flop row
# is kept free in every cluster, so that any cluster can take a flop.
proc spare_fits { x y } {
  set x2 [expr { $x + $::spare_width }]
  set y2 [expr { $y + $::spare_rows_count * $::spare_row_height }]
  for { set r 0 } { $r < $::spare_rows_count } { incr r } {
    if { ![spare_in_row [expr { $y + $r * $::spare_row_height }] $x $x2] } {
      return 0
    }
  }
  if { [spare_overlaps $x $y $x2 $y2] || [spare_taken [list $x $y]] } {
    return 0
  }
  return 1
}

# The legal lower-left corner nearest to a cluster centred on (x, y), within
# reach, or {} where none is
proc spare_anchor { x y reach } {
  set half_w [expr { $::spare_width / 2 }]
  set half_h [expr { $::spare_rows_count * $::spare_row_height / 2 }]
  set step_x [expr { 4 * $::spare_site_width }]
  set best {}
  set best_distance [expr { $reach + 1 }]
  set rows_reach [expr { int($reach / $::spare_row_height) + 1 }]
  set row0 [expr { int(round(double($y - $half_h - $::spare_row_y0) / $::spare_row_height)) }]
  for { set dr 0 } { $dr <= $rows_reach } { incr dr } {
    foreach sign {1 -1} {
      if { $dr == 0 && $sign < 0 } {
        continue
      }
      set ay [expr { $::spare_row_y0 + ($row0 + $sign * $dr) * $::spare_row_height }]
      set dy [expr { abs($ay + $half_h - $y) }]
      if { $dy >= $best_distance } {
        continue
      }
      set col0 [expr { int(round(double($x - $half_w - $::spare_cx) / $step_x)) }]
      set cols_reach [expr { int(($best_distance - $dy) / $step_x) + 1 }]
      for { set dc 0 } { $dc <= $cols_reach } { incr dc } {
        foreach side {1 -1} {
          if { $dc == 0 && $side < 0 } {
            continue
          }
          set ax [expr { $::spare_cx + ($col0 + $side * $dc) * $step_x }]
          set distance [expr { abs($ax + $half_w - $x) + $dy }]
          if { $distance < $best_distance && [spare_fits $ax $ay] } {
            set best [list $ax $ay]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

# ------------------------------------------------------------- the sites

set spare_lattice [spare_um $::env(SPARE_LATTICE)]
# A cell of a cluster lies up to half the cluster's width and height from
# its centre, and any place in the rows up to half a sample step from a
# sample, so the clusters' centres cover the samples within the reach less
# both
set spare_spread [expr { $spare_width / 2 + $spare_rows_count * $spare_row_height / 2 \
  + [spare_um 2.5] + $spare_row_height / 2 }]
set spare_cover [expr { [spare_um $::env(SPARE_REACH)] - $spare_spread }]
set spare_flop_cover [expr { [spare_um $::env(SPARE_FLOP_REACH)] - $spare_spread }]
set spare_offset [spare_um $::env(SPARE_LATTICE_OFFSET)]
set spare_dense {}
foreach {x1 y1 x2 y2} $::env(SPARE_DENSE_ZONES) {
  lappend spare_dense [list [expr { $spare_cx + [spare_um $x1] }] [expr { $spare_cy + [spare_um $y1] }] \
    [expr { $spare_cx + [spare_um $x2] }] [expr { $spare_cy + [spare_um $y2] }]]
}
proc spare_in_dense { x y } {
  foreach box $::spare_dense {
    lassign $box a1 b1 a2 b2
    if { $x >= $a1 && $x <= $a2 && $y >= $b1 && $y <= $b2 } {
      return 1
    }
  }
  return 0
}

# Sites: lower-left corner, origin and whether the lattice gives it a flop
set spare_sites {}
proc spare_taken { anchor } {
  lassign $anchor x y
  set x2 [expr { $x + $::spare_width }]
  set y2 [expr { $y + $::spare_rows_count * $::spare_row_height }]
  foreach site $::spare_sites {
    lassign [lindex $site 0] a b
    if { $x < $a + $::spare_width && $a < $x2 && $y < $b + $::spare_rows_count * $::spare_row_height && $b < $y2 } {
      return 1
    }
  }
  return 0
}
proc spare_add_site { anchor origin flop } {
  if { $anchor == {} || [spare_taken $anchor] } {
    return 0
  }
  lappend ::spare_sites [list $anchor $origin $flop]
  return 1
}

set core_w [expr { [$spare_core xMax] - $spare_cx }]
set core_h [expr { [$spare_core yMax] - $spare_cy }]
set count_i [expr { int($core_w / $spare_lattice) + 2 }]
set count_j [expr { int($core_h / $spare_lattice) + 2 }]
for { set j -1 } { $j <= $count_j } { incr j } {
  for { set i -1 } { $i <= $count_i } { incr i } {
    set x [expr { $spare_cx + $spare_offset + $i * $spare_lattice }]
    set y [expr { $spare_cy + $spare_offset + $j * $spare_lattice }]
    if { $x < $spare_cx - $spare_lattice / 2 || $x > [$spare_core xMax] + $spare_lattice / 2
         || $y < $spare_cy - $spare_lattice / 2 || $y > [$spare_core yMax] + $spare_lattice / 2 } {
      continue
    }
    if { ($i + $j) % 2 == 0 } {
      spare_add_site [spare_anchor $x $y [expr { $spare_lattice / 2 }]] lattice \
        [expr { $i % 2 == 0 && $j % 2 == 0 && ($i + $j) % 4 == 0 }]
    } elseif { [spare_in_dense $x $y] } {
      spare_add_site [spare_anchor $x $y [expr { $spare_lattice / 4 }]] dense 0
    }
  }
}
set lattice_sites [llength $spare_sites]

# Channels: gaps of more than SPARE_CHANNEL_GAP between macros one above the other
set channel_gap [spare_um $::env(SPARE_CHANNEL_GAP)]
set sorted_macros [lsort -integer -index 1 $spare_macros]
set channel_sites 0
for { set m 1 } { $m < [llength $sorted_macros] } { incr m } {
  lassign [lindex $sorted_macros [expr { $m - 1 }]] lx1 ly1 lx2 ly2
  lassign [lindex $sorted_macros $m] ux1 uy1 ux2 uy2
  if { $uy1 - $ly2 <= $channel_gap } {
    continue
  }
  set x1 [expr { max($lx1, $ux1) }]
  set x2 [expr { min($lx2, $ux2) }]
  set y [expr { ($ly2 + $uy1) / 2 }]
  set count [expr { max(1, int(round(double($x2 - $x1) / $spare_lattice))) }]
  set pitch [expr { ($x2 - $x1) / $count }]
  for { set k 0 } { $k < $count } { incr k } {
    incr channel_sites [spare_add_site [spare_anchor [expr { $x1 + $pitch / 2 + $k * $pitch }] $y \
      [expr { $pitch / 2 }]] channel 0]
  }
}

# The lowest macro's pins face the open rows below it: a row of clusters
# runs SPARE_CHANNEL_DEPTH / 2 below its edge too
lassign [lindex $sorted_macros 0] x1 y1 x2 y2
set y [expr { $y1 - [spare_um $::env(SPARE_CHANNEL_DEPTH)] / 2 }]
set count [expr { max(1, int(round(double($x2 - $x1) / $spare_lattice))) }]
set pitch [expr { ($x2 - $x1) / $count }]
for { set k 0 } { $k < $count } { incr k } {
  incr channel_sites [spare_add_site [spare_anchor [expr { $x1 + $pitch / 2 + $k * $pitch }] $y \
    [expr { $pitch / 2 }]] channel 0]
}

# Samples of the row area, for the cover: every row, every 5 um
set spare_samples {}
set sample_step [spare_um 5]
foreach y $spare_row_ys {
  foreach segment [dict get $spare_row_segments $y] {
    lassign $segment a b
    for { set x [expr { $a + $sample_step / 2 }] } { $x < $b } { incr x $sample_step } {
      set cy [expr { $y + $spare_row_height / 2 }]
      if { ![spare_overlaps $x $cy [expr { $x + 1 }] [expr { $cy + 1 }] spare_sample_obstacles] } {
        lappend spare_samples [list $x $cy]
      }
    }
  }
}

proc spare_centre { site } {
  lassign [lindex $site 0] x y
  return [list [expr { $x + $::spare_width / 2 }] [expr { $y + $::spare_rows_count * $::spare_row_height / 2 }]]
}

# Distance from each sample to its nearest site, or nearest flop site
proc spare_distances { flops_only } {
  set distances {}
  set centres {}
  foreach site $::spare_sites {
    if { !$flops_only || [lindex $site 2] } {
      lappend centres [spare_centre $site]
    }
  }
  foreach sample $::spare_samples {
    lassign $sample sx sy
    set best 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr { abs($sx - $cx) + abs($sy - $cy) }]
      if { $distance < $best } {
        set best $distance
      }
    }
    lappend distances $best
  }
  return $distances
}

# Cover the rest of the row area
set cover_sites 0
set distances [spare_distances 0]
for { set round 0 } { $round < 400 } { incr round } {
  set worst 0
  set worst_index -1
  for { set k 0 } { $k < [llength $spare_samples] } { incr k } {
    if { [lindex $distances $k] > $worst } {
      set worst [lindex $distances $k]
      set worst_index $k
    }
  }
  if { $worst <= $spare_cover } {
    break
  }
  lassign [lindex $spare_samples $worst_index] sx sy
  set anchor [spare_anchor $sx $sy $spare_cover]
  if { ![spare_add_site $anchor cover 0] } {
    utl::error FLW 902 "No free place for a spare cluster within [expr { $spare_cover / $spare_dbu }] um of ([expr { ($sx - $spare_cx) / $spare_dbu }], [expr { ($sy - $spare_cy) / $spare_dbu }]) um."
  }
  incr cover_sites
  lassign [spare_centre [lindex $spare_sites end]] cx cy
  set new {}
  for { set k 0 } { $k < [llength $spare_samples] } { incr k } {
    lassign [lindex $spare_samples $k] sx sy
    lappend new [expr { min([lindex $distances $k], abs($sx - $cx) + abs($sy - $cy)) }]
  }
  set distances $new
}

# Flops: add one to the cluster nearest to the farthest place until every
# place has a spare flop within the flop lattice
set flop_added 0
for { set round 0 } { $round < 200 } { incr round } {
  set distances [spare_distances 1]
  set worst 0
  set worst_index -1
  for { set k 0 } { $k < [llength $spare_samples] } { incr k } {
    if { [lindex $distances $k] > $worst } {
      set worst [lindex $distances $k]
      set worst_index $k
    }
  }
  if { $worst <= $spare_flop_cover } {
    break
  }
  lassign [lindex $spare_samples $worst_index] sx sy
  set nearest -1
  set nearest_distance 1e12
  for { set s 0 } { $s < [llength $spare_sites] } { incr s } {
    set site [lindex $spare_sites $s]
    if { [lindex $site 2] } {
      continue
    }
    lassign [spare_centre $site] cx cy
    set distance [expr { abs($sx - $cx) + abs($sy - $cy) }]
    if { $distance < $nearest_distance } {
      set nearest $s
      set nearest_distance $distance
    }
  }
  lset spare_sites $nearest 2 1
  incr flop_added
}

# ------------------------------------------------------------- the cells

proc spare_orient { y } {
  return [lindex [lindex [dict get $::spare_row_segments $y] 0] 2]
}

set sites_file [open $::env(RESULTS_DIR)/spare_sites.txt w]
puts $sites_file "# Spare clusters, generated by flow/spares.tcl: number, origin, lower-left corner in core um, flop"
set spare_cells 0
set spare_flops 0
set spare_ties 0
set spare_diodes 0
for { set s 0 } { $s < [llength $spare_sites] } { incr s } {
  lassign [lindex $spare_sites $s] anchor origin flop
  lassign $anchor ax ay
  set prefix [format "spare_%03d" $s]
  set nets [dict create]
  foreach tie {lo0 lo1 hi} {
    set net [odb::dbNet_create $spare_block ${prefix}_$tie]
    $net setSigType SIGNAL
    dict set nets $tie $net
  }
  set rows $spare_rows
  if { $flop } {
    lappend rows $spare_flop_row
  }
  for { set r 0 } { $r < [llength $rows] } { incr r } {
    set y [expr { $ay + $r * $spare_row_height }]
    set x $ax
    foreach cell [lindex $rows $r] {
      lassign $cell kind master_name pins
      set master [$spare_db findMaster $master_name]
      set inst [odb::dbInst_create $spare_block $master ${prefix}_$kind]
      $inst setOrient [spare_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach {pin tie} $pins {
        [$inst findITerm $pin] connect [dict get $nets $tie]
      }
      if { [dict exists $spare_tie_pins $kind] } {
        lassign [dict get $spare_tie_pins $kind] pin tie
        [$inst findITerm $pin] connect [dict get $nets $tie]
        incr spare_ties
      } elseif { $kind in {diode0 diode1} } {
        incr spare_diodes
      } elseif { $kind == "flop" } {
        incr spare_flops
      } else {
        incr spare_cells
      }
      # The tree builder stops on a flop that it may not touch: the flop is
      # held from the repairs after the tree is built (flow/cts_repair.tcl)
      if { $kind != "flop" } {
        $inst setDoNotTouch 1
      }
      incr x [$master getWidth]
    }
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
  puts $sites_file [format "%s %s %.2f %.2f %d" $prefix $origin \
    [expr { ($ax - $spare_cx) / double($spare_dbu) }] [expr { ($ay - $spare_cy) / double($spare_dbu) }] $flop]
}
close $sites_file
global_connect

puts [format "Spares: %d clusters (%d on the lattice, %d in channels, %d to cover the rest), %d gates and buffers, %d flops (%d added to the lattice's), %d tie cells, %d antenna diodes" \
  [llength $spare_sites] $lattice_sites $channel_sites $cover_sites $spare_cells $spare_flops $flop_added \
  $spare_ties $spare_diodes]
