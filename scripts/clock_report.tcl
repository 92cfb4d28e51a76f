# Clock skew and insertion delay

set clock_order {clk clk_div2 trig_clk dig0_clk dig1_clk dig2_clk dig3_clk spi_sclk}
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail { message } {
  puts "FAIL clock_report: $message"
  exit 1
}

# Choose the corner's libraries
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
    set pad_corner slow_1p08V_3p0V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
    set pad_corner fast_1p32V_3p6V_m40C
  }
  default {
    fail "CORNER is $corner, not slow or fast"
  }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
  $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
if { [info exists ::env(LEF_FILES)] } {
  set lefs $::env(LEF_FILES)
} else {
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
}
set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
if { $mode ni {func shift} } {
  fail "MODE is $mode, not func or shift"
}
set sdc [expr { [info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/constraints/blesbok_tcs_$mode.sdc" }]
if { ![info exists ::env(DEF_FILE)] } {
  fail "DEF_FILE is not set"
}
foreach file [concat $libraries $lefs [list $::env(DEF_FILE) $sdc]] {
  if { ![file readable $file] } {
    fail "missing $file"
  }
}

# Read the layout and constraints with propagated clocks
puts "Reading $::env(DEF_FILE) in mode $mode at the $corner corner"
if { [catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_def $::env(DEF_FILE)
  set ::clock_tree_built 1
  read_sdc $sdc
} message] } {
  fail "cannot read the design: $message"
}

# Take extracted parasitics where given, else estimate them from placement
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != "" } {
  if { ![file readable $::env(SPEF_FILE)] } {
    fail "missing $::env(SPEF_FILE)"
  }
  puts "Reading parasitics from $::env(SPEF_FILE)"
  if { [catch { read_spef $::env(SPEF_FILE) } message] } {
    fail "cannot read $::env(SPEF_FILE): $message"
  }
  set parasitics "extracted"
} else {
  puts "No SPEF_FILE: estimating parasitics from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Sort the registers' clock pins by the clocks that reach them, since
# all_registers -rise_clock also counts registers that case analysis cuts
# off from the clock
set falling_pins {}
foreach pin [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins] {
  dict set falling_pins [get_full_name $pin] 1
}
set sinks_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set edge [expr { [dict exists $falling_pins [get_full_name $pin]] ? "fall" : "rise" }]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks_of [get_full_name $clock] [list $pin $edge]
  }
}

# Measure each clock on the edge that triggers each of its registers, late
# and early, and at the clock's own source where it has no register
proc arrival { pin kind edge } {
  set value [get_property $pin arrival_${kind}_$edge]
  if { $value == "" || ![string is double -strict $value] || abs($value) > 1e20 } {
    return {}
  }
  return $value
}

# Measure the clocks that the mode defines, in the usual order
if { [get_clocks -quiet clk] == "" } {
  fail "the constraints define no clock clk"
}
set clocks {}
foreach name $clock_order {
  if { [get_clocks -quiet $name] != "" } {
    lappend clocks $name
  }
}
foreach clock [all_clocks] {
  if { [get_full_name $clock] ni $clocks } {
    lappend clocks [get_full_name $clock]
  }
}

set rows {}
set worst_skew 0.0
foreach name $clocks {
  set clock [get_clocks $name]
  set sinks [expr { [dict exists $sinks_of $name] ? [dict get $sinks_of $name] : {} }]
  if { $sinks == {} } {
    foreach source [get_property $clock sources] {
      lappend sinks [list $source rise]
    }
  }
  set late {}
  set early {}
  foreach sink $sinks {
    lassign $sink pin edge
    lappend late {*}[arrival $pin max $edge]
    lappend early {*}[arrival $pin min $edge]
  }
  set count [expr { [dict exists $sinks_of $name] ? [llength [dict get $sinks_of $name]] : 0 }]
  if { $late == {} || $early == {} } {
    lappend rows [list $name $count - - -]
    continue
  }
  set skew "-"
  if { $count > 0 } {
    set spread [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] }]
    set worst_skew [expr { max($worst_skew, $spread) }]
    set skew [format %.3f $spread]
  }
  lappend rows [list $name $count [format %.3f [tcl::mathfunc::min {*}$early]] \
    [format %.3f [tcl::mathfunc::max {*}$late]] $skew]
}

# Break clk down by group: each macro's clock pins, the divider, lockup
# latches, registers at ports, registers behind each test clock mux (shift
# mode), and the core registers that remain
proc plain { name } {
  return [string map {\\ {}} $name]
}

proc clock_mux_of { net } {
  global mux_of
  set name [get_full_name $net]
  if { [dict exists $mux_of $name] } {
    return [dict get $mux_of $name]
  }
  set result ""
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] == 1 } {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if { [string match sg13g2_mux2* $master] } {
      set result [plain [get_full_name $cell]]
    } else {
      if { [string match sg13g2_*lgcp* $master] } {
        set inputs [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      }
      if { [llength $inputs] == 1 } {
        set result [clock_mux_of [get_nets -of_objects $inputs]]
      }
    }
  }
  dict set mux_of $name $result
  return $result
}

# Find the register that drives a pin through buffers
proc driving_register { pin } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match sg13g2_*df* $master] } {
      return $cell
    }
    if { ![regexp {^sg13g2_(buf|dlygate)} $master] } {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

set mux_of [dict create]
set group_of [dict create]

# Macro clock pins, named by their wrapper
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13*" *] {
  set name [plain [get_full_name $cell]]
  regsub {/u_macro$} $name {} label
  set label "macro [lindex [split $label /] end]"
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] in {A_CLK B_CLK} && [get_property $pin clocks] != "" } {
      dict set group_of [plain [get_full_name $pin]] $label
    }
  }
}

# The divider, the register behind a clock mux's data input
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_mux2*" *] {
  if { ![regexp {_mux/u_cell$} [plain [get_full_name $cell]]] } {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set register [driving_register $pin]
    if { $register != "" } {
      foreach clock_pin [get_pins -of_objects $register -filter "is_clock == 1"] {
        dict set group_of [plain [get_full_name $clock_pin]] divider
      }
    }
  }
}

# Lockup latches
set latch_pins [all_registers -level_sensitive -clock_pins]
foreach pin $latch_pins {
  dict set group_of [plain [get_full_name $pin]] "lockup latches"
}

# Registers on data paths from and to the ports; clocks, the reset and the
# test controls reach every register and are left out
set excluded {rst_n test_mode scan_en}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend excluded [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $excluded } {
    lappend data_inputs $port
  }
}
set port_cells [dict create]
proc is_register { master } {
  return [regexp {^sg13g2_(s?df|dl[hl]|sdl)} $master]
}

# Walk the logic forward from the inputs to the registers that they reach
set nets {}
foreach port $data_inputs {
  lappend nets {*}[get_nets -quiet [get_full_name $port]]
}
set seen [dict create]
while { $nets != {} } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if { [dict exists $seen [get_full_name $net]] } {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [is_register $master] } {
      if { ![get_property $pin is_clock] } {
        dict set port_cells [plain [get_full_name $cell]] 1
      }
    } elseif { ![string match RM_* $master] } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend nets {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
}

# Walk it backward from the outputs to the registers that drive them
set nets {}
foreach port [all_outputs] {
  lappend nets {*}[get_nets -quiet [get_full_name $port]]
}
set seen [dict create]
while { $nets != {} } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if { [dict exists $seen [get_full_name $net]] } {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { [is_register $master] } {
      dict set port_cells [plain [get_full_name $cell]] 1
    } elseif { ![string match RM_* $master] } {
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        lappend nets {*}[get_nets -quiet -of_objects $input]
      }
    }
  }
}

# Every sink of clk: registers, latches and macro pins
set clk_sinks [dict create]
# Spare flops have their clock pins tied and no clock
foreach pin [concat [all_registers -edge_triggered -clock_pins] $latch_pins] {
  set clocks [get_property $pin clocks]
  if { $clocks != {} && [lsearch -exact [get_full_name $clocks] clk] >= 0 } {
    dict set clk_sinks [plain [get_full_name $pin]] $pin
  }
}
foreach name [dict keys $group_of] {
  if { [string match macro* [dict get $group_of $name]] && ![dict exists $clk_sinks $name] } {
    dict set clk_sinks $name [get_pins $name]
  }
}

set groups [dict create]
dict for {name pin} $clk_sinks {
  if { [dict exists $group_of $name] } {
    set group [dict get $group_of $name]
  } elseif { [dict exists $port_cells [plain [get_full_name [get_cells -of_objects $pin]]]] } {
    set group "port registers"
  } else {
    set mux [clock_mux_of [get_nets -of_objects $pin]]
    if { $mux != "" } {
      regsub {/u_cell$} $mux {} mux
      set group "behind [lindex [split $mux /] end]"
    } else {
      set group "core registers"
    }
  }
  dict lappend groups $group [list $pin]
}

# Insertion of the rising edge of clk at a pin, early and late, whichever
# way the pin switches. The falling edge reaches a pin half a period later,
# so the earlier of its two transitions is the one of the rising edge, also
# behind an inverter.
proc rise_insertion { pin } {
  set result {}
  foreach kind {min max} {
    set values [concat [arrival $pin $kind rise] [arrival $pin $kind fall]]
    if { $values == {} } {
      return {}
    }
    lappend result [tcl::mathfunc::min {*}$values]
  }
  return $result
}

set group_rows {}
set core_spread {}
foreach group [lsort [dict keys $groups]] {
  set late {}
  set early {}
  foreach sink [dict get $groups $group] {
    lassign [rise_insertion [lindex $sink 0]] first last
    lappend early {*}$first
    lappend late {*}$last
  }
  set count [llength [dict get $groups $group]]
  if { $late == {} || $early == {} } {
    lappend group_rows [list $group $count - - - -]
    continue
  }
  set sum 0.0
  foreach value $late {
    set sum [expr { $sum + $value }]
  }
  set mean [expr { $sum / [llength $late] }]
  set spread [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] }]
  if { $group == "core registers" } {
    set core_spread [format %.3f $spread]
  }
  lappend group_rows [list $group $count [format %.3f [tcl::mathfunc::min {*}$early]] \
    [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$late]] [format %.3f $spread]]
}

# Print the tables
puts ""
puts "Clocks at the $corner corner, parasitics $parasitics"
puts "Insertion from the clock's root, earliest and latest; skew is the spread of the late arrivals (ns)"
puts "A clock without registers is measured at its own source"
puts [format "%-10s %7s %15s %15s %8s" clock sinks "insertion min" "insertion max" skew]
foreach row $rows {
  puts [format "%-10s %7s %15s %15s %8s" {*}$row]
}
puts ""
puts "Clock clk by group in mode $mode at the $corner corner (ns); spread is that of the late arrivals"
puts [format "%-28s %6s %10s %10s %10s %8s" group sinks "min early" "mean late" "max late" spread]
foreach row $group_rows {
  puts [format "%-28s %6s %10s %10s %10s %8s" {*}$row]
}
if { $core_spread == {} } {
  fail "no core registers on clk in mode $mode"
}

# Count the cells of the clk tree from its pad to the registers: buffers
# and inverters, clock gates, and the most buffers and inverters on one way
set pad [[ord::get_db_block] findInst pad_clk]
if { $pad == "NULL" } {
  fail "no pad_clk in the layout"
}
set tree_cells 0
set gate_cells 0
set deepest 0
set queue [list [list [[$pad findITerm p2c] getNet] 0]]
set seen [dict create]
while { $queue != {} } {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set deepest [expr { max($deepest, $depth) }]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      incr tree_cells
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend queue [list [$output getNet] [expr { $depth + 1 }]]
        }
      }
    } elseif { [regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] == "CLK" } {
      incr gate_cells
      lappend queue [list [[$inst findITerm GCLK] getNet] $depth]
    }
  }
}
set core_mean [lindex [lsearch -inline -index 0 $group_rows "core registers"] 3]
if { [info exists ::env(CORE_SKEW_LIMIT)] && $core_spread > $::env(CORE_SKEW_LIMIT) } {
  fail "core registers of clk spread $core_spread ns in mode $mode at the $corner corner,\
    over $::env(CORE_SKEW_LIMIT) ns"
}
puts [format "Tree of clk: %d buffers, inverters and delay cells, %d clock gates, at most %d of the first on a way" \
  $tree_cells $gate_cells $deepest]
foreach {figure value target} [list "core mean insertion" $core_mean 2.2 "core skew" $core_spread 0.3 \
    "tree cells" $tree_cells 1100] {
  puts [format "Target of the plan, %s: %s against %s, %s" $figure $value $target \
    [expr { $value <= $target ? "met" : "missed" }]]
}
# Report named registers' clock pins: slew, and arrival against the clock's
# registers, each judged against CLOCK_PIN_SLEW_LIMIT (ns)
if { [info exists ::env(CLOCK_PINS)] && $::env(CLOCK_PINS) != "" } {
  set worst_sink_slew 0.0
  foreach sink [dict get $sinks_of clk] {
    set value [get_property [lindex $sink 0] slew_max]
    if { [string is double -strict $value] } {
      set worst_sink_slew [expr { max($worst_sink_slew, $value) }]
    }
  }
  puts ""
  puts "Named clock pins in mode $mode at the $corner corner (ns); the registers of clk reach [format %.3f $worst_sink_slew] ns of slew"
  puts [format "%-48s %8s %10s %10s" pin slew "early" "late"]
  foreach name $::env(CLOCK_PINS) {
    set pin [get_pins -quiet $name]
    if { $pin == {} } {
      fail "no pin $name in the layout"
    }
    set slew [get_property $pin slew_max]
    lassign [rise_insertion $pin] first last
    if { ![string is double -strict $slew] || $first == {} } {
      fail "no clock reaches $name in mode $mode"
    }
    puts [format "%-48s %8.3f %10.3f %10.3f" $name $slew $first $last]
    if { [info exists ::env(CLOCK_PIN_SLEW_LIMIT)] && $slew > $::env(CLOCK_PIN_SLEW_LIMIT) } {
      fail "clock slew at $name is [format %.3f $slew] ns in mode $mode at the $corner corner,\
        over $::env(CLOCK_PIN_SLEW_LIMIT) ns"
    }
  }
}
puts "PASS clock_report: [llength $rows] clocks in mode $mode at the $corner corner, largest skew\
  [format %.3f $worst_skew] ns, core registers of clk $core_spread ns"
