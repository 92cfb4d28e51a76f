# Placement guides

# The placer alone spreads the multiply array through the channels, where
# the adder tree came out 2.4 ns short, sets the history's write registers
# in channel 2, between their macros, so that their wires crowd round the
# column's ends, and pulls the south and west receivers and the registers
# away from their pads. Inclusive fences hold these units where the data
# flow wants them; other cells, repair buffers among them, may still use
# the fenced area.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) - $core_x }]
set core_top [expr { [$core yMax] / double($dbu) - $core_y }]
lassign $::env(MACRO_HALO) halo_x halo_y

# Keep clear of the channels' mouths, which the floorplan soft-blocks
set mouth $::env(CHANNEL_MOUTH)

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# Box of an instance in core coordinates: x1 y1 x2 y2
proc core_box { inst } {
  upvar core_x core_x core_y core_y dbu dbu
  set box [$inst getBBox]
  return [list [expr { [$box xMin] / double($dbu) - $core_x }] \
    [expr { [$box yMin] / double($dbu) - $core_y }] \
    [expr { [$box xMax] / double($dbu) - $core_x }] \
    [expr { [$box yMax] / double($dbu) - $core_y }]]
}

proc find_macro { wrapper } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK"
         && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [plain_name $inst]] } {
      return $inst
    }
  }
  utl::error FLW 740 "No macro in $wrapper."
}

# Collect the logic that drives the registers' data pins, back to the
# registers, pads, macros and clock gates before it
proc fan_in_logic { registers } {
  set seen [dict create]
  set nets {}
  foreach register $registers {
    set pin [$register findITerm D]
    if { $pin != "NULL" && [$pin getNet] != "NULL" } {
      lappend nets [$pin getNet]
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [dict exists $seen $inst] || [$master getType] != "CORE"
           || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]] } {
        continue
      }
      dict set seen $inst 1
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $seen]
}

# Registers whose names match any of the patterns. Every pattern must match
# at least one register, so that a renamed register stops the flow rather
# than leaving its logic unguided.
proc registers_matching { args } {
  set found {}
  set matched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      continue
    }
    set name [plain_name $inst]
    set hit 0
    foreach pattern $args {
      if { [regexp $pattern $name] } {
        dict set matched $pattern 1
        set hit 1
      }
    }
    if { $hit } {
      lappend found $inst
    }
  }
  foreach pattern $args {
    if { ![dict exists $matched $pattern] } {
      utl::error FLW 741 "No register matches $pattern."
    }
  }
  return $found
}

# Fence a unit's registers, and the logic that feeds them unless told
# otherwise, into boxes given in core coordinates
proc fence { name boxes registers { with_logic 1 } } {
  upvar block block core_x core_x core_y core_y dbu dbu
  if { $registers == {} } {
    utl::error FLW 742 "Guide $name has no registers."
  }
  set members $registers
  if { $with_logic } {
    set members [concat $registers [fan_in_logic $registers]]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  set sizes {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr { round(($core_x + $x1) * $dbu) }] \
      [expr { round(($core_y + $y1) * $dbu) }] [expr { round(($core_x + $x2) * $dbu) }] \
      [expr { round(($core_y + $y2) * $dbu) }]
    set box_area [expr { $box_area + ($x2 - $x1) * ($y2 - $y1) }]
    lappend sizes [format "%.0f x %.0f at (%.0f, %.0f)" [expr { $x2 - $x1 }] [expr { $y2 - $y1 }] $x1 $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  puts [format "Guide %-12s %5d cells, %6.0f um2, %2.0f%% of %s" $name [llength $members] $area \
    [expr { 100.0 * $area / $box_area }] [join $sizes " and "]]
}

# Multiply array: a spine along the column's east side. Taps 1 to 4 take
# hist0, hist1 and coef0 and sit level with channel 1, taps 5 to 8 level
# with channel 3, and the adder tree between them, level with channel 2.
set hist0 [core_box [find_macro u_hist0]]
set hist1 [core_box [find_macro u_hist1]]
set coef0 [core_box [find_macro u_coef0]]
set coef1 [core_box [find_macro u_coef1]]
set hist2 [core_box [find_macro u_hist2]]
set hist3 [core_box [find_macro u_hist3]]
set tap_x [expr { [lindex $hist0 2] + $mouth }]
set adder_x [expr { [lindex $coef0 2] + $mouth }]
set spine_right [expr { $tap_x + 310.0 }]
set channel1_y [expr { ([lindex $hist1 3] + [lindex $hist0 1]) / 2.0 }]
set channel2_y [expr { ([lindex $coef1 3] + [lindex $coef0 1]) / 2.0 }]
set channel3_y [expr { ([lindex $hist3 3] + [lindex $hist2 1]) / 2.0 }]
set tap_half 180.0

# Keep the adder tree about two thirds full. At 89% detailed placement found
# too few sites in its box.
set adder_half 96.0

# The carry-save rows of group 0 (s3_partial[0]) compress taps 1 to 4, and
# those of group 1 taps 5 to 8. The fences take each group's rows with the
# Booth selects and alignment that feed them.
set bits [dict create LOW {([0-9]|[1-5][0-9]|6[0-3])} HIGH {(6[4-9]|[7-9][0-9]|1[01][0-9]|12[0-7])}]

# Registers of the correction unit, with bit ranges in the patterns
proc correction_registers { args } {
  upvar bits bits
  return [registers_matching {*}[lmap pattern $args { string cat u_correction/ [string map $bits $pattern] }]]
}
set taps_low [correction_registers {s3_partial\[0\]}]
set taps_high [correction_registers {s3_partial\[1\]}]
fence taps_1_4 [list [list $tap_x [expr { $channel1_y - $tap_half }] $spine_right \
  [expr { $channel1_y + $tap_half }]]] $taps_low
fence adder_tree [list [list $adder_x [expr { $channel2_y - $adder_half }] $spine_right \
  [expr { $channel2_y + $adder_half }]]] [correction_registers s4_sum]
fence taps_5_8 [list [list $tap_x [expr { $channel3_y - $tap_half }] $spine_right \
  [expr { $channel3_y + $tap_half }]]] $taps_high

# Registers at the macro pins stay in their channel: read data as it
# leaves, write data as it arrives
set cal [core_box [find_macro u_cal]]
set column_x [lindex $hist0 0]
proc channel_box { lower upper } {
  return [list [lindex $lower 0] [lindex $lower 3] [expr { max([lindex $lower 2], [lindex $upper 2]) }] \
    [lindex $upper 1]]
}
fence channel_1 [list [channel_box $hist1 $hist0]] \
  [correction_registers {g_history_pins\[0\]} {g_history_pins\[1\]} {write_data\[LOW\]}] 0
fence channel_2 [list [channel_box $coef1 $coef0]] \
  [correction_registers {g_static_pins\[0\]} {g_static_pins\[1\]}] 0
fence channel_3 [list [channel_box $hist3 $hist2]] \
  [correction_registers {g_history_pins\[2\]} {g_history_pins\[3\]} {write_data\[HIGH\]}] 0
fence channel_4 [list [list $column_x [expr { [lindex $cal 1] - 60.0 }] [lindex $cal 2] [lindex $cal 1]]] \
  [correction_registers {g_static_pins\[2\]}] 0

# Receivers in shallow bands at their pads, so that the capture flops see
# short, even wires from data and clock pads
proc pad_span { pattern axis } {
  upvar core_x core_x core_y core_y dbu dbu
  set low {}
  set high {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      set box [core_box $inst]
      set a [lindex $box [expr { $axis == "x" ? 0 : 1 }]]
      set b [lindex $box [expr { $axis == "x" ? 2 : 3 }]]
      set low [expr { $low == {} ? $a : min($low, $a) }]
      set high [expr { $high == {} ? $b : max($high, $b) }]
    }
  }
  if { $low == {} } {
    utl::error FLW 745 "No pad matches $pattern."
  }
  return [list $low $high]
}
set band 60.0
set column_top [expr { [lindex $hist0 3] + $halo_y }]
set corner [expr { $::env(MONITOR_CORNER) + $halo_x }]
set east_band [expr { $core_right - $band }]
set north_band [expr { $core_top - $band }]

lassign [pad_span pad_dig0_* x] dig0_low dig0_high
fence receiver_0 [list [list $dig0_low $north_band $east_band $core_top]] \
  [registers_matching {^u_core/u_rx0/}]
lassign [pad_span pad_dig1_* y] low high
fence receiver_1 [list [list $east_band $low $core_right $core_top]] \
  [registers_matching {^u_core/u_rx1/}]
lassign [pad_span pad_dig2_* x] low high
fence receiver_2 [list [list [expr { max($low, $corner) }] 0 [expr { min($high, $east_band) }] $band]] \
  [registers_matching {^u_core/u_rx2/}]
lassign [pad_span pad_dig3_* y] low high
fence receiver_3 [list [list 0 [expr { max($low, $corner) }] $band [expr { min($high, $column_top) }]]] \
  [registers_matching {^u_core/u_rx3/}]

# Serial port and registers by the north pads, west of the first receiver
fence registers [list [list 0 $column_top $dig0_low $core_top]] \
  [registers_matching {^u_core/u_spi/} {^u_core/u_regs/}]

# Arbiter and FIFOs at the middle of the spine, east of it, so that the
# arbiter's register reaches all seven macros alike
set middle_bottom [expr { $channel3_y - $tap_half }]
set middle_top [expr { $channel1_y + $tap_half }]
fence middle [list [list [expr { $spine_right + 5.0 }] $middle_bottom $east_band $middle_top]] \
  [registers_matching {^u_core/u_arbiter/} {^u_core/u_fifo0/} {^u_core/u_fifo1/} \
    {^u_core/u_fifo2/} {^u_core/u_fifo3/}]

# Linearization, summer, compressor and transmitter south-east of the
# spine, towards the trigger pads, and under the column's east half
set south_top [expr { $middle_bottom - 5.0 }]
set south_bottom [expr { $band + 5.0 }]
set under_cal [expr { [lindex $cal 1] - 60.0 - $halo_y }]
fence trigger_path [list [list $tap_x $south_bottom $east_band $south_top] \
  [list [expr { ([lindex $cal 0] + [lindex $cal 2]) / 2.0 }] $south_bottom $tap_x $under_cal]] \
  [registers_matching {^u_core/u_linearize/} {^u_core/u_summer/} {^u_core/u_trigger_tx/}]

# Divider with its loads at the middle of the transmitter, where the
# clk_div2 registers are. The clk_div2 multiplexer, the buffers on the
# divider's output and the gates that it drives share one small box, so
# that scan stitching also finds the divider a near neighbour.
set divided_mux {}
foreach inst [$block getInsts] {
  if { [plain_name $inst] == "u_core/u_clocks/u_div2_mux/u_cell" } {
    set divided_mux $inst
  }
}
if { $divided_mux == {} } {
  utl::error FLW 743 "No clk_div2 multiplexer."
}

# Find the divider register by its RTL name
set named_divider [registers_matching {^u_core/u_clocks/divider(\$|$)}]
if { [llength $named_divider] != 1 } {
  utl::error FLW 746 "[llength $named_divider] registers are named as the divider."
}

# Input pin of a cell with one input and one output, a buffer or an inverter
proc single_input { inst } {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  if { [[$inst getMaster] getType] != "CORE" || [llength $inputs] != 1 || $outputs != 1 } {
    return "NULL"
  }
  return [lindex $inputs 0]
}

# Trace the multiplexer's clk0 input back to its register, through whatever
# buffers and inverters synthesis and repair put on it
set divider {}
set net [[$divided_mux findITerm A0] getNet]
for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
  set driver {}
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  if { $driver == {} } {
    break
  }
  if { [regexp {^sg13g2_s?df} [[$driver getMaster] getName]] } {
    set divider $driver
    break
  }
  set input [single_input $driver]
  if { $input == "NULL" } {
    break
  }
  set net [$input getNet]
}
if { $divider == {} } {
  utl::error FLW 744 "No register drives the clk_div2 multiplexer through buffers and inverters."
}
if { $divider != [lindex $named_divider 0] } {
  utl::error FLW 747 "The clk_div2 multiplexer is driven by [plain_name $divider],\
    not by the divider [plain_name [lindex $named_divider 0]]."
}

# Collect the divider's loads through its buffers, registers aside
set members [list $divider $divided_mux]
set nets [list [[$divider findITerm Q] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [lsearch -exact $members $inst] >= 0 } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] getType] != "CORE" || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} $master] } {
      continue
    }
    lappend members $inst
    if { [regexp {^sg13g2_buf_} $master] } {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}

# Take the members out of the units' guides, then fence them
foreach inst $members {
  set group [$inst getGroup]
  if { $group != "NULL" } {
    $group removeInst $inst
  }
}
set divider_x [expr { ($tap_x + $east_band) / 2.0 }]
set divider_y [expr { ($south_bottom + $south_top) / 2.0 }]
set divider_half 20.0
set region [odb::dbRegion_create $block divider]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { round(($core_x + $divider_x - $divider_half) * $dbu) }] \
  [expr { round(($core_y + $divider_y - $divider_half) * $dbu) }] \
  [expr { round(($core_x + $divider_x + $divider_half) * $dbu) }] \
  [expr { round(($core_y + $divider_y + $divider_half) * $dbu) }]
set group [odb::dbGroup_create $region divider]
foreach inst $members {
  $group addInst $inst
}
puts [format "Guide %-12s %5d cells, the divider %s with its loads, %.0f x %.0f at (%.0f, %.0f)" divider \
  [llength $members] [plain_name $divider] [expr { 2 * $divider_half }] [expr { 2 * $divider_half }] \
  [expr { $divider_x - $divider_half }] [expr { $divider_y - $divider_half }]]

# Tie cells beside their macro pins. The floorplan gives each tied macro
# pin (bit masks, delay and test inputs) a tie cell of its own; placed
# freely, two thousand of them drift from their pins and their wires fill
# the channels. Each is set in the nearest free place of the rows next to
# the pin edge, and locked.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set placed_ties 0
set row_sites [dict create]
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$macro getBBox]
  set pins_up [expr { [$macro getOrient] in {MX R180} }]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
      continue
    }
    if { $pins_up && [$row_box yMin] >= [$box yMax] } {
      lappend rows [list [expr { [$row_box yMin] - [$box yMax] }] $row]
    } elseif { !$pins_up && [$row_box yMax] <= [$box yMin] } {
      lappend rows [list [expr { [$box yMin] - [$row_box yMax] }] $row]
    }
  }
  set rows [lmap item [lrange [lsort -integer -index 0 $rows] 0 7] { lindex $item 1 }]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] != 2 } {
      continue
    }
    set tie {}
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } {
        set tie [$other getInst]
      }
    }
    if { $tie == {} } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set width [expr { [[$tie getMaster] getWidth] / $site_width }]
    set done 0
    foreach row $rows {
      lassign [$row getOrigin] origin_x origin_y
      set count [$row getSiteCount]
      set key [$row getName]
      set used [expr { [dict exists $row_sites $key] ? [dict get $row_sites $key] : {} }]
      set target [expr { ($pin_x - $origin_x) / $site_width - $width / 2 }]
      for { set step 0 } { $step < 40 && !$done } { incr step } {
        foreach start [list [expr { $target + $step }] [expr { $target - $step }]] {
          if { $start < 0 || $start + $width > $count } {
            continue
          }
          set free 1
          for { set site $start } { $site < $start + $width } { incr site } {
            if { [lsearch -exact -integer $used $site] >= 0 } {
              set free 0
              break
            }
          }
          if { $free } {
            for { set site $start } { $site < $start + $width } { incr site } {
              lappend used $site
            }
            dict set row_sites $key $used
            $tie setOrient [$row getOrient]
            $tie setLocation [expr { $origin_x + $start * $site_width }] $origin_y
            $tie setPlacementStatus LOCKED
            incr placed_ties
            set done 1
            break
          }
        }
      }
      if { $done } {
        break
      }
    }
  }
}
puts "Guide ties: $placed_ties tie cells locked beside their macro pins"
