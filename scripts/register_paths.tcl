# Worst paths of named registers

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail { message } {
  puts "FAIL register_paths: $message"
  exit 1
}

# Choose the corner's libraries
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "slow" }]
switch $corner {
  slow {
    set names {slow_1p08V_125C slow_1p08V_125C slow_1p08V_3p0V_125C}
  }
  fast {
    set names {fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_3p6V_m40C}
  }
  default {
    fail "CORNER is $corner, not slow or fast"
  }
}
lassign $names cell_corner macro_corner pad_corner
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
  $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
set mode [expr { [info exists ::env(MODE)] ? $::env(MODE) : "func" }]
set sdc $root/constraints/blesbok_tcs_$mode.sdc
foreach name {DEF_FILE SPEF_FILE REGISTERS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
foreach file [concat $libraries $lefs [list $::env(DEF_FILE) $::env(SPEF_FILE) $sdc]] {
  if { ![file readable $file] } {
    fail "missing $file"
  }
}

# Read the layout with its parasitics, propagated clocks and 5% derates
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
  read_spef $::env(SPEF_FILE)
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
} message] } {
  fail "cannot read the design: $message"
}

proc clock_arrival { pin } {
  set value [get_property [get_pins $pin] arrival_max_rise]
  return [expr { [string is double -strict $value] && abs($value) < 1e20 ? [format %.3f $value] : "-" }]
}

# Report the worst setup and hold path into and out of each register, with the clock arrival at
# both ends
puts "Registers in mode $mode at the $corner corner, extracted parasitics, 5% derates (ns)"
puts [format "%-6s %-4s %-58s %-58s %8s %8s %8s" check way startpoint endpoint slack "clk at start" "clk at end"]
foreach register $::env(REGISTERS) {
  set inst [get_cells -quiet $register]
  if { $inst == {} } {
    fail "no register $register"
  }
  foreach {way option pin} [list into -to $register/D out -from $register/CLK] {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $option [get_pins $pin] -path_delay $delay -group_path_count 1]
      if { $paths == {} } {
        fail "no $check path $way $register"
      }
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![string is double -strict $slack] } {
        fail "no slack on the $check path $way $register"
      }
      set start_clock [regsub {/[A-Z_]+$} $start {}]/CLK
      set end_clock [regsub {/[A-Z_]+$} $end {}]/CLK
      set start_arrival [expr { [get_pins -quiet $start_clock] != {} ? [clock_arrival $start_clock] : "-" }]
      set end_arrival [expr { [get_pins -quiet $end_clock] != {} ? [clock_arrival $end_clock] : "-" }]
      puts [format "%-6s %-4s %-58s %-58s %8.3f %8s %8s" $check $way $start $end $slack $start_arrival $end_arrival]
    }
  }
}
puts "PASS register_paths: [llength $::env(REGISTERS)] registers in mode $mode at the $corner corner"
