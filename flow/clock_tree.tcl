# Clock tree plan

source $::env(LAYOUT_SETTINGS_TCL)

# Estimate the wires as extraction will find them, for the tree and its repair
source $::env(FLOW_DIR)/wire_rc.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc microns { value } {
  upvar dbu dbu
  return [expr { $value / double($dbu) }]
}

# Find the net that a clock port's pad drives into the core
proc pad_clock_net { port } {
  set pad [[ord::get_db_block] findInst pad_$port]
  if { $pad == "NULL" } {
    utl::error FLW 760 "No pad for clock $port."
  }
  set net [[$pad findITerm p2c] getNet]
  if { $net == "NULL" } {
    utl::error FLW 761 "Pad of clock $port drives nothing."
  }
  return $net
}

# Report each clock root with its sinks
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}
set core_clock [pad_clock_net clk]
foreach port {clk dig0_clk dig1_clk dig2_clk dig3_clk spi_sclk} {
  puts [format "Clock %-9s pad net %-10s %5d loads" $port [[pad_clock_net $port] getName] \
    [llength [clock_sinks [pad_clock_net $port]]]]
}

# Each pair of macros faces one channel, and the pin registers of both sit
# in it. Give each channel a branch of its own that enters at its middle,
# level with the macros' clock pins: one buffer there takes the macros'
# clock pins and every core clock sink in the channel, so that the pin
# registers and the macro they serve share the tree down to that buffer.
# That keeps their skew, and the hold cells that skew costs in front of the
# macro inputs, small. The tree builder then builds and balances the tree
# below each channel buffer like any other branch.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {
  expr { [[$b getBBox] yMin] - [[$a getBBox] yMin] }
}}} $macros]

# Find the channels from north to south: below a macro with its pins down,
# either up to the next macro with its pins up or, for a macro without a
# partner, as deep as the narrowest shared channel
set channels {}
set index 0
while { $index < [llength $macros] } {
  set upper [lindex $macros $index]
  set lower [lindex $macros [expr { $index + 1 }]]
  if { [$upper getOrient] ni {R0 MY} } {
    incr index
    continue
  }
  if { $lower != "" && [$lower getOrient] in {MX R180} } {
    lappend channels [list $upper $lower]
    incr index 2
  } else {
    lappend channels [list $upper]
    incr index
  }
}
foreach macro $macros {
  if { [lsearch -exact [concat {*}$channels] $macro] < 0 } {
    utl::error FLW 765 "Macro [plain_name $macro] faces no channel."
  }
}
set shared_depth {}
foreach channel $channels {
  if { [llength $channel] == 2 } {
    set depth [expr { [[[lindex $channel 0] getBBox] yMin] - [[[lindex $channel 1] getBBox] yMax] }]
    set shared_depth [expr { $shared_depth == {} ? $depth : min($shared_depth, $depth) }]
  }
}

set buffer_master [[ord::get_db] findMaster $::env(CHANNEL_CLOCK_BUFFER)]
if { $buffer_master == "NULL" } {
  utl::error FLW 764 "No master $::env(CHANNEL_CLOCK_BUFFER) for the channel clock buffers."
}
set channel_number 0
set channel_buffers {}
foreach channel $channels {
  incr channel_number
  set upper [lindex $channel 0]
  set top [[$upper getBBox] yMin]
  set west [[$upper getBBox] xMin]
  set east [[$upper getBBox] xMax]
  if { [llength $channel] == 2 } {
    set lower [lindex $channel 1]
    set bottom [[$lower getBBox] yMax]
    set west [expr { min($west, [[$lower getBBox] xMin]) }]
    set east [expr { max($east, [[$lower getBBox] xMax]) }]
  } else {
    set bottom [expr { $top - $shared_depth }]
  }

  # Collect the macro clock pins and the core clock sinks inside the channel.
  # Every macro of this floorplan runs on clk straight from its pad, so a
  # clock pin elsewhere means that synthesis put a cell in front of it.
  set loads {}
  set pin_x {}
  foreach macro $channel {
    foreach iterm [$macro getITerms] {
      if { [[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] == "NULL" } {
        continue
      }
      if { [$iterm getNet] != $core_clock } {
        utl::error FLW 763 "Clock pin [[$iterm getMTerm] getName] of [plain_name $macro] is on\
          [[$iterm getNet] getName], not on the core clock."
      }
      lappend loads $iterm
      set box [$iterm getBBox]
      lappend pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  if { $pin_x == {} } {
    utl::error FLW 762 "Channel $channel_number has no macro clock pin on the core clock."
  }
  foreach iterm [clock_sinks $core_clock] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $x >= $west && $x < $east && $y >= $bottom && $y < $top } {
      lappend loads $iterm
    }
  }

  # Set the buffer at the middle of the macro clock pins, halfway across
  set x [expr { ([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2 }]
  set y [expr { ($bottom + $top) / 2 }]
  set name clock_channel_$channel_number
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $core_clock
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend channel_buffers $name
  puts [format "Clock channel %d: buffer at (%.1f, %.1f), %d macro clock pins, %d other sinks" \
    $channel_number [microns $x] [microns $y] [llength $pin_x] [expr { [llength $loads] - [llength $pin_x] }]]
}
global_connect
set_dont_touch [get_cells $channel_buffers]

# Tree settings. Every net drives at most eight pins, the kit's fan-out
# limit, clock nets included. Tighter slew aims and skew bounds were tried
# and gave trees two to three times as deep, with more skew.
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
puts "Clock tree options: $::env(CTS_ARGS)"
