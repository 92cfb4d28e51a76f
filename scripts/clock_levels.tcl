# Clock arrival by tree level

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail { message } {
  puts "FAIL clock_levels: $message"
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

# Use the flow's LEF files where given
if { [info exists ::env(LEF_FILES)] } {
  set lefs $::env(LEF_FILES)
} else {
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
}

# Check the mode and the input files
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

set block [ord::get_db_block]
# Time the design once before reading arrivals pin by pin
report_wns

# Tree cells of each level, by name
set classes {
  pad {^pad_clk$} trunk {^clock_trunk_[0-9]+$} "level 1" {^clock_branch_0_[0-9]+$}
  "level 2" {^clock_branch_1_[0-9]+$} "level 3" {^clock_branch_2_[0-9]+$}
  "branch drivers" {^clock_driver_[0-9]+_[0-9]+$}
  "register taps" {^clock_register_tap_[0-9]+$} "register feeds" {^clock_leaf_feed_[0-9]+$}
  "register leaves" {^clock_leaf_[0-9]+$} "gate taps" {^clock_gate_tap_[0-9]+$}
  gates {/u_gate/u_cell$} "gate buffers" {^clock_gate_buffer_[0-9]+$}
  "gate spines" {^clock_gate_spine_[0-9]+$} "gate leaves" {^clock_gate_leaf_[0-9]+$}
  "macro taps" {^clock_macro_tap_[0-9]+$}
}

# Print the arrivals level by level
puts ""
puts "Arrival of the rising clk edge at the outputs of each level in mode $mode at the $corner corner (ns)"
puts [format "%-16s %6s %8s %8s %8s" level pins mean min max]
set found 0
foreach { class pattern } $classes {
  set values {}
  foreach inst [$block getInsts] {
    if { ![regexp $pattern [string map {\\ {}} [$inst getName]]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      # Take the earlier edge. The rising clock edge comes out falling below
      # an odd count of inverters, and the falling edge comes half a period
      # later.
      set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      if { $pin == {} } {
        continue
      }
      set both {}
      foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if { [string is double -strict $value] && abs($value) < 1e20 } {
          lappend both $value
        }
      }
      if { $both != {} } {
        lappend values [tcl::mathfunc::min {*}$both]
      }
    }
  }
  if { $values == {} } {
    continue
  }
  incr found
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  puts [format "%-16s %6d %8.3f %8.3f %8.3f" $class [llength $values] [expr { $sum / [llength $values] }] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if { $found < 5 } {
  fail "only $found levels of the plan's tree found"
}
puts "PASS clock_levels: $found levels in mode $mode at the $corner corner"
