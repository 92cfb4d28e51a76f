# Picture of the clk tree: its nets from the pad to the registers, through
# buffers, inverters and clock gates, drawn over the placed cells

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set pad [$block findInst pad_clk]
if { $pad == "NULL" } {
  error "Clock picture: no pad_clk in $::env(DB_FILE)"
}

# Nets of the tree, breadth first from the pad's net
set queue [list [[$pad findITerm p2c] getNet]]
set seen [dict create]
set nets {}
while { $queue != {} } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  lappend nets $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend queue [$output getNet]
        }
      }
    } elseif { [regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend queue [[$inst findITerm GCLK] getNet]
    }
  }
}
if { [llength $nets] < 100 } {
  error "Clock picture: only [llength $nets] nets below pad_clk"
}
puts "Clock picture: [llength $nets] nets of the clk tree"

foreach net $nets {
  gui::focus_net $net
  gui::highlight_net [$net getName] 1
}
set die [$block getBBox]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1400 }]
puts "Writing $::env(IMAGE_FILE)"
save_image -area $area -resolution [expr { ([lindex $area 2] - [lindex $area 0]) / double($width) }] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
