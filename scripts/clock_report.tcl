# Clock skew and insertion delay

set clocks {clk clk_div2 trig_clk dig0_clk dig1_clk dig2_clk dig3_clk spi_sclk}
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
set sdc [expr { [info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/constraints/blesbok_tcs_func.sdc" }]
if { ![info exists ::env(DEF_FILE)] } {
  fail "DEF_FILE is not set"
}
foreach file [concat $libraries $lefs [list $::env(DEF_FILE) $sdc]] {
  if { ![file readable $file] } {
    fail "missing $file"
  }
}

# Read the layout and constraints with propagated clocks
puts "Reading $::env(DEF_FILE) at the $corner corner"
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

set rows {}
set worst_skew 0.0
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if { $clock == "" } {
    fail "the constraints define no clock $name"
  }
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

# Print the table
puts ""
puts "Clocks at the $corner corner, parasitics $parasitics"
puts "Insertion from the clock's root, earliest and latest; skew is the spread of the late arrivals (ns)"
puts "A clock without registers is measured at its own source"
puts [format "%-10s %7s %15s %15s %8s" clock sinks "insertion min" "insertion max" skew]
foreach row $rows {
  puts [format "%-10s %7s %15s %15s %8s" {*}$row]
}
puts "PASS clock_report: [llength $rows] clocks at the $corner corner, largest skew [format %.3f $worst_skew] ns"
