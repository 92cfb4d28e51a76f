# Pad ring

# Pad order along each edge, west to east and south to north. Each digitizer
# clock sits between its data bits, and the trigger clock between its four
# bits, so that a port's capture flops see little skew. The I/O supply pads
# face the monitor corner, where no core signal may enter.
set north_pads {
  pad_spi_miso pad_spi_mosi pad_spi_cs_n pad_spi_sclk pad_vdd_north pad_vss_north
  pad_dig0_data0 pad_dig0_data1 pad_dig0_data2 pad_dig0_data3 pad_dig0_clk
  pad_dig0_data4 pad_dig0_data5 pad_dig0_data6 pad_dig0_data7
}
set east_pads {
  pad_trig_data0 pad_trig_data1 pad_trig_clk pad_trig_data2 pad_trig_data3
  pad_vss_east pad_vdd_east
  pad_dig1_data0 pad_dig1_data1 pad_dig1_data2 pad_dig1_data3 pad_dig1_clk
  pad_dig1_data4 pad_dig1_data5 pad_dig1_data6 pad_dig1_data7
}
set south_corner_pads {pad_iovdd_south pad_iovss_south}
set south_pads {
  pad_dig2_data0 pad_dig2_data1 pad_dig2_data2 pad_dig2_data3 pad_dig2_clk
  pad_dig2_data4 pad_dig2_data5 pad_dig2_data6 pad_dig2_data7
  pad_vdd_south pad_vss_south pad_clk
}
set west_corner_pads {pad_iovss_west pad_iovdd_west}
set west_pads {
  pad_rst_n pad_test_mode pad_scan_en pad_vss_west pad_vdd_west
  pad_dig3_data0 pad_dig3_data1 pad_dig3_data2 pad_dig3_data3 pad_dig3_clk
  pad_dig3_data4 pad_dig3_data5 pad_dig3_data6 pad_dig3_data7
}

# Check that the netlist holds every pad
set block [ord::get_db_block]
set placed_pads [concat $north_pads $east_pads $south_corner_pads $south_pads \
  $west_corner_pads $west_pads]
foreach name $placed_pads {
  if { [$block findInst $name] == "NULL" } {
    utl::error FLW 700 "Pad $name is missing from the netlist."
  }
}
foreach inst [$block getInsts] {
  if { [string match PAD* [[$inst getMaster] getType]] && [lsearch -exact $placed_pads [$inst getName]] < 0 } {
    utl::error FLW 701 "Pad [$inst getName] has no place in the ring."
  }
}
puts "Pad ring: [llength $placed_pads] pads"

# Join the pads' supply pins to the chip's nets before the ring abuts
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make the pad rows
set pad_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $pad_offset

# Spread a list of pads evenly between two positions along a row
proc place_pad_span { row pads start end } {
  set pad_width 80.0
  set count [llength $pads]
  set gap [expr { ($end - $start - $count * $pad_width) / $count }]
  if { $gap < 1.0 } {
    utl::error FLW 702 "Row $row has no room for a filler between its pads."
  }
  set position [expr { $start + $gap / 2.0 }]
  foreach pad $pads {
    place_pad -row $row -location $position $pad
    set position [expr { $position + $pad_width + $gap }]
  }
}

# Place the pads. On the south and west edges the signal pads begin 10 um
# past the monitor corner.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_side [expr { [[$block getDieArea] xMax] / double($dbu) }]
set core_offset [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set row_start [expr { $pad_offset + $::env(IO_LENGTH) }]
set row_end [expr { $die_side - $row_start }]
set corner_end [expr { $core_offset + $::env(MONITOR_CORNER) + 10.0 }]
place_pad_span IO_NORTH $north_pads $row_start $row_end
place_pad_span IO_EAST $east_pads $row_start $row_end
place_pad_span IO_SOUTH $south_corner_pads $row_start $corner_end
place_pad_span IO_SOUTH $south_pads $corner_end $row_end
place_pad_span IO_WEST $west_corner_pads $row_start $corner_end
place_pad_span IO_WEST $west_pads $corner_end $row_end

# Fill the ring
place_corners sg13g2_Corner
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Add bond pads and pin the ports to them
place_bondpad -bond $::env(IO_BONDPAD_NAME) pad_* \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]
set signal_pins {}
foreach name $placed_pads {
  set pin [[$block findInst $name] findITerm pad]
  if { $pin != "NULL" } {
    lappend signal_pins $name/pad
  }
}
place_io_terminals $signal_pins

# Pin each signal port once, on Metal5 over its pad cell's pad pin. The
# router's checker takes no port with two pins, and sign-off holds signals
# to Metal5, while the bond pad still joins the pad pin on TopMetal2. The
# supply ports keep their pins on all their bond pads, because the IR drop
# analysis feeds a supply at its pins alone.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach name $signal_pins {
  set pad_pin [$block findITerm $name]
  set box [$pad_pin getBBox]
  foreach bterm [[$pad_pin getNet] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
remove_io_rows
