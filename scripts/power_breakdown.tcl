# Power breakdown by group

proc fail { message } {
  puts "FAIL power_breakdown: $message"
  exit 1
}

# Find the sign-off run
if { ![info exists ::env(SIGNOFF_DIR)] || $::env(SIGNOFF_DIR) eq "" } {
  fail "SIGNOFF_DIR is not set"
}
set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
set power_script $signoff_dir/power/power.tcl
if { ![file readable $power_script] } {
  fail "missing $power_script"
}

# Take the inputs that the sign-off power script names
set recorded [interp create -safe]
$recorded eval { namespace eval ::so {} }
set script_file [open $power_script]
foreach line [split [read $script_file] \n] {
  if { [regexp {^set ::so::(here|libs|odb|spef|annotate) } $line] } {
    $recorded eval $line
  }
}
close $script_file
foreach name {here libs odb spef annotate} {
  if { ![$recorded eval [list info exists ::so::$name]] } {
    fail "$power_script sets no ::so::$name"
  }
  set run($name) [$recorded eval [list set ::so::$name]]
}
interp delete $recorded

# The script names its files where the run was made. Files of the run are
# looked for under SIGNOFF_DIR, so that a copied run reads its own files.
set recorded_dir [file dirname $run(here)]
proc relocate { path } {
  set prefix $::recorded_dir/
  if { [string first $prefix $path] == 0 } {
    return $::signoff_dir/[string range $path [string length $prefix] end]
  }
  return $path
}
set libraries [lmap library $run(libs) { relocate $library }]
set odb_file [relocate $run(odb)]
set spef_file [expr { $run(spef) eq "" ? "" : [relocate $run(spef)] }]

# Take the fast corner's views from the sign-off timing run, if asked
set corner typical
if { [info exists ::env(POWER_CORNER)] && $::env(POWER_CORNER) ne "" } {
  set corner $::env(POWER_CORNER)
}
if { $corner ni {typical fast} } {
  fail "POWER_CORNER is $corner, not typical or fast"
}
if { $corner eq "fast" } {
  set timing_scripts [glob -nocomplain $signoff_dir/timing/func/fast_*/sta.tcl]
  if { [llength $timing_scripts] != 1 } {
    fail "expected one fast timing script under $signoff_dir/timing/func, found [llength $timing_scripts]"
  }
  set timing_script [lindex $timing_scripts 0]
  set corner_name [file tail [file dirname $timing_script]]
  set recorded [interp create -safe]
  $recorded eval { namespace eval ::so {} }
  set script_file [open $timing_script]
  foreach line [split [read $script_file] \n] {
    if { [regexp {^set ::so::libs } $line] } {
      $recorded eval $line
    }
  }
  close $script_file
  if { ![$recorded eval { info exists ::so::libs }] } {
    fail "$timing_script sets no ::so::libs"
  }
  set libraries [lmap library [$recorded eval { set ::so::libs }] { relocate $library }]
  interp delete $recorded
  foreach library $libraries {
    if { ![string match *fast* [file tail $library]] } {
      fail "$library in $timing_script is not a fast view"
    }
  }
  set spef_file $signoff_dir/parasitics/$corner_name.spef
  puts "Corner $corner_name: views of $timing_script, parasitics $spef_file"
}
set ports_sdc $signoff_dir/power/ports.sdc
set activity_file [relocate $run(annotate)]
set instance_table $signoff_dir/power/instances.tsv
set mode_sdc $signoff_dir/power/mode.sdc
set report_json $signoff_dir/report.json
set inputs [concat $libraries [list $odb_file $spef_file $ports_sdc $activity_file $instance_table $mode_sdc \
  $report_json]]
foreach file $inputs {
  if { $file ne "" && ![file readable $file] } {
    fail "missing $file"
  }
}

# Read the sign-off figures
set json_file [open $report_json]
set json [read $json_file]
close $json_file
if { ![regexp {"power_mw": *([-0-9.eE+]+)} $json -> signoff_mw] } {
  fail "no power_mw in $report_json"
}
set table_file [open $instance_table]
gets $table_file header
if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
  fail "unknown header in $instance_table: $header"
}
set table_mw 0.0
set table_rows 0
while { [gets $table_file line] >= 0 } {
  set fields [split $line \t]
  if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
    fail "cannot read line [expr { $table_rows + 2 }] of $instance_table"
  }
  set table_total([lindex $fields 0]) [lindex $fields 5]
  set table_mw [expr { $table_mw + 1e3 * [lindex $fields 5] }]
  incr table_rows
}
close $table_file
puts [format "Sign-off: %.3f mW in report.json, %.3f mW over %d instances" $signoff_mw $table_mw $table_rows]

# Load the design in the order of the sign-off power script
puts "Reading $odb_file"
namespace eval ::so {}
if { [catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb_file
  if { $spef_file ne "" } {
    set divider /
    set spef [open $spef_file]
    while { [gets $spef line] >= 0 } {
      if { [regexp {^\*DIVIDER\s+(\S+)} $line -> divider] } {
        break
      }
    }
    close $spef
    sta::set_path_divider $divider
    read_spef $spef_file
    sta::set_path_divider /
  }
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $ports_sdc
  source $activity_file
} message] } {
  fail "cannot read the design: $message"
}

# Take every instance's power as sign-off does
puts "Pass 1: power with the recorded activity"
set scene [sta::cmd_scene]
set instances [sta::network_leaf_instances]
set largest_difference 0.0
set instance_mw 0.0
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  lassign [sta::instance_power $inst $scene] internal($name) switching($name) leakage($name) instance_total
  if { ![info exists table_total($name)] } {
    fail "$name is not in $instance_table"
  }
  set difference [expr { abs($instance_total - $table_total($name)) }]
  set largest_difference [expr { max($largest_difference, $difference) }]
  set instance_mw [expr { $instance_mw + 1e3 * $instance_total }]
}
if { [llength $instances] != $table_rows } {
  fail "[llength $instances] instances in the layout, $table_rows in $instance_table"
}
if { $corner eq "typical" } {
  puts [format "Pass 1: %d instances, largest difference from sign-off's table %.3g W" \
    [llength $instances] $largest_difference]
} else {
  puts [format "Pass 1: %d instances, %.3f mW at the %s corner; sign-off's table is typical, so it is not compared" \
    [llength $instances] $instance_mw $corner]
}

# Keep the activity of the flops' pins before the second pass changes it
set flops [all_registers -cells -edge_triggered]
set latches [all_registers -cells -level_sensitive]
foreach flop $flops {
  set name [string map {\\ {}} [get_full_name $flop]]
  set flop_name($flop) $name
  set q_density($name) 0.0
  foreach pin [get_pins -of_objects $flop] {
    if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
      continue
    }
    set activity [get_property $pin activity]
    if { [get_property [$pin liberty_port] is_register_clock] } {
      set clock_pin($name) $pin
      set clock_density($name) [lindex $activity 0]
    } else {
      lappend data_pins($name) [list $pin [lindex $activity 1]]
      if { [get_property $pin direction] eq "output" } {
        set q_density($name) [lindex $activity 0]
      }
    }
  }
  if { ![info exists clock_pin($name)] } {
    fail "flop $name has no connected clock pin"
  }
}

# Leave only the clock pin of each flop toggling. Each pin keeps its duty,
# so that state-dependent power is weighed as in the first pass.
puts "Pass 2: power of [llength $flops] flops with only their clock pins toggling"
foreach flop $flops {
  foreach entry $data_pins($flop_name($flop)) {
    lassign $entry pin duty
    set_power_activity -pins $pin -density 0 -duty $duty
  }
}
set others_changed 0.0
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  lassign [sta::instance_power $inst $scene] second_internal second_switching second_leakage
  if { [info exists clock_pin($name)] } {
    set clock_pin_internal($name) $second_internal
  } else {
    set others_changed [expr { $others_changed + abs($second_internal + $second_switching + $second_leakage \
      - $internal($name) - $switching($name) - $leakage($name)) }]
  }
}
puts [format "Pass 2: power of the other instances moved by %.3g W" $others_changed]
if { $others_changed > 1e-6 } {
  fail [format "the second pass moved the power of cells other than flops by %.3f mW" [expr { 1e3 * $others_changed }]]
}

# Find the clock network from the clocks of mode func. The constraints are
# read only now because they change the activity of clock pins.
puts "Reading $mode_sdc"
if { [catch { read_sdc $mode_sdc } message] } {
  fail "cannot read $mode_sdc: $message"
}

proc pin_net { pin } {
  if { [$pin is_top_level_port] } {
    return [[$pin term] net]
  }
  return [$pin net]
}

proc master_type { inst } {
  return [[[sta::sta_to_db_inst $inst] getMaster] getType]
}

# Walk from every clock source through cells whose outputs carry a clock. The
# walk stops at registers and macros, because the timer also marks the SRAMs'
# read data as clock and would take their output buffers into the tree.
set register_set [dict create]
foreach inst [concat $flops $latches] {
  dict set register_set $inst 1
}
set queue {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend queue [list $source ""]
  }
}
set clock_cells [dict create]
while { [llength $queue] } {
  set queue [lassign $queue item]
  lassign $item driver gate
  set net [pin_net $driver]
  if { $net eq "NULL" } {
    continue
  }
  set members [$net pin_iterator]
  while { [$members has_next] } {
    set load [$members next]
    if { ![$load is_load] || [$load is_top_level_port] } {
      continue
    }
    set inst [$load instance]
    if { [dict exists $clock_cells $inst] || [dict exists $register_set $inst] || [$inst liberty_cell] eq "NULL" } {
      continue
    }
    if { [master_type $inst] eq "BLOCK" } {
      continue
    }
    set outputs {}
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        lappend outputs $output
      }
    }
    if { ![llength $outputs] } {
      continue
    }
    set cell [$inst liberty_cell]
    set is_gate 0
    if { ![$cell is_buffer] && ![$cell is_inverter] } {
      set ports [$cell liberty_port_iterator]
      while { [$ports has_next] } {
        set port [$ports next]
        if { [get_property $port direction] eq "input" && [get_property $port is_clock] } {
          set is_gate 1
        }
      }
      $ports finish
    }
    set cell_gate [expr { $is_gate ? [string map {\\ {}} [get_full_name $inst]] : $gate }]
    dict set clock_cells $inst [list $outputs $is_gate $cell_gate]
    foreach output $outputs {
      lappend queue [list $output $cell_gate]
    }
  }
  $members finish
}
puts "Clock network: [dict size $clock_cells] cells from [llength [all_clocks]] clocks"

# Sort every instance into its group
set group_order {tree wire sinks clock_pins gates latches clock_logic registers logic physical macros pads}
array set group_title {
  tree "Clock tree buffers and inverters"
  wire "Clock wire, wire share"
  sinks "Clock wire, sink pin share"
  clock_pins "Register clock pins"
  gates "Clock gates"
  latches "Lockup latches"
  clock_logic "Clock multiplexers and logic"
  registers "Registers, less clock pins"
  logic "Logic"
  physical "Fill, antenna and tie cells"
  macros "Macros"
  pads "Pads"
}
foreach group $group_order {
  set group_sum($group) {0 0.0 0.0 0.0}
}
proc add { group count internal switching leakage } {
  lassign $::group_sum($group) old_count old_internal old_switching old_leakage
  set ::group_sum($group) [list [expr { $old_count + $count }] [expr { $old_internal + $internal }] \
    [expr { $old_switching + $switching }] [expr { $old_leakage + $leakage }]]
}

set flop_set [dict create]
foreach flop $flops {
  dict set flop_set $flop 1
}
set latch_set [dict create]
foreach latch $latches {
  dict set latch_set $latch 1
}
set pad_clock_mw 0.0
set pad_clock_nets 0
set largest_pad ""
set largest_pad_mw 0.0
set unsorted {}
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  set type [master_type $inst]
  set cell [$inst liberty_cell]
  if { $type eq "BLOCK" } {
    add macros 1 $internal($name) $switching($name) $leakage($name)
    set instance_group($name) macros
  } elseif { [string match PAD* $type] || $type eq "COVER" || [string match CORNER* $type] } {
    add pads 1 $internal($name) $switching($name) $leakage($name)
    set instance_group($name) pads
    set pad_mw [expr { 1e3 * ($internal($name) + $switching($name) + $leakage($name)) }]
    if { $pad_mw > $largest_pad_mw } {
      set largest_pad $name
      set largest_pad_mw $pad_mw
    }
    if { [dict exists $clock_cells $inst] } {
      set pad_clock_mw [expr { $pad_clock_mw + 1e3 * $switching($name) }]
      incr pad_clock_nets
    }
  } elseif { $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW} \
      || [string match ENDCAP* $type] \
      || ($type eq "CORE" && $cell ne "NULL" && ![llength [get_pins -quiet -of_objects $inst -filter "direction == input"]]) } {
    add physical 1 $internal($name) $switching($name) $leakage($name)
    set instance_group($name) physical
  } elseif { $type ne "CORE" || $cell eq "NULL" } {
    lappend unsorted "$name ($type)"
  } elseif { [dict exists $flop_set $inst] } {
    add clock_pins 1 $clock_pin_internal($name) 0.0 0.0
    set instance_group($name) registers
    add registers 1 [expr { $internal($name) - $clock_pin_internal($name) }] $switching($name) $leakage($name)
  } elseif { [dict exists $latch_set $inst] } {
    add latches 1 $internal($name) $switching($name) $leakage($name)
    set instance_group($name) latches
  } elseif { [dict exists $clock_cells $inst] } {
    lassign [dict get $clock_cells $inst] clock_outputs is_gate
    if { [$cell is_buffer] || [$cell is_inverter] } {
      set group tree
    } elseif { $is_gate } {
      set group gates
    } else {
      set group clock_logic
    }

    # Share the cell's switching among its outputs by load and toggle rate,
    # then split each clock net's share by wire and pin capacitance
    set weights [dict create]
    set weight_sum 0.0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set net [$output net]
      if { $net eq "NULL" } {
        continue
      }
      set load [sta::Net_capacitance $net $scene max]
      set weight [expr { $load * [lindex [get_property $output activity] 0] }]
      dict set weights $output $weight
      set weight_sum [expr { $weight_sum + $weight }]
    }
    set clock_switching 0.0
    foreach output $clock_outputs {
      if { ![dict exists $weights $output] } {
        continue
      }
      set share [expr { $weight_sum > 0.0 ? [dict get $weights $output] / $weight_sum : 1.0 / [dict size $weights] }]
      set net_switching [expr { $share * $switching($name) }]
      set net [$output net]
      set wire_cap [sta::Net_wire_capacitance $net $scene max]
      set pin_cap [sta::Net_pin_capacitance $net $scene max]
      set wire_part [expr { $wire_cap + $pin_cap > 0.0 ? $wire_cap / ($wire_cap + $pin_cap) : 0.0 }]
      add wire 1 0.0 [expr { $net_switching * $wire_part }] 0.0
      add sinks 1 0.0 [expr { $net_switching * (1.0 - $wire_part) }] 0.0
      set clock_switching [expr { $clock_switching + $net_switching }]
    }
    add $group 1 $internal($name) [expr { $switching($name) - $clock_switching }] $leakage($name)
    set instance_group($name) $group
  } else {
    add logic 1 $internal($name) $switching($name) $leakage($name)
    set instance_group($name) logic
  }
}
if { [llength $unsorted] } {
  fail "[llength $unsorted] instances in no group, such as [lrange $unsorted 0 4]"
}

# Print the group table
set total_mw 0.0
foreach group $group_order {
  lassign $group_sum($group) count group_internal group_switching group_leakage
  set total_mw [expr { $total_mw + 1e3 * ($group_internal + $group_switching + $group_leakage) }]
}
set lines {}
lappend lines [format "%-30s %7s %10s %10s %10s %10s %7s" Group Count Internal Switching Leakage Total Share]
lappend lines [format "%-30s %7s %10s %10s %10s %10s %7s" "" "" (mW) (mW) (mW) (mW) (%)]
foreach group $group_order {
  lassign $group_sum($group) count group_internal group_switching group_leakage
  set group_mw [expr { 1e3 * ($group_internal + $group_switching + $group_leakage) }]
  set figures [lmap value [list $group_internal $group_switching $group_leakage] {
    expr { abs($value) < 5e-7 ? 0.0 : 1e3 * $value }
  }]
  lappend lines [format "%-30s %7d %10.3f %10.3f %10.3f %10.3f %7.1f" $group_title($group) $count {*}$figures \
    $group_mw [expr { 100.0 * $group_mw / $total_mw }]]
}
set clock_mw 0.0
foreach group {tree wire sinks clock_pins gates latches clock_logic} {
  lassign $group_sum($group) count group_internal group_switching group_leakage
  set clock_mw [expr { $clock_mw + 1e3 * ($group_internal + $group_switching + $group_leakage) }]
}
lappend lines [format "%-30s %7s %10s %10s %10s %10.3f %7.1f" "Clock network, all" "" "" "" "" $clock_mw \
  [expr { 100.0 * $clock_mw / $total_mw }]]
lappend lines [format "%-30s %7s %10s %10s %10s %10.3f %7.1f" "Total" "" "" "" "" $total_mw 100.0]
lappend lines ""
lappend lines "Counts are cells, except nets in the clock wire rows and flops in both register rows."
lappend lines [format "The %d clock pads are counted whole under pads, with %.3f mW of switching on the clock nets that they drive." \
  $pad_clock_nets $pad_clock_mw]
lappend lines [format "The largest pad is %s at %.3f mW (%.1f%% of the total)." $largest_pad $largest_pad_mw \
  [expr { 100.0 * $largest_pad_mw / $total_mw }]]
lappend lines "Macros are counted whole. Their clock pins carry the SRAM access energy, so no clock part is split off."

# Trace each flop's clock back to the nearest clock gate
set register_groups [dict create]
foreach flop $flops {
  set name $flop_name($flop)
  set pin $clock_pin($name)
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_property $clock name }]]
  if { ![llength $clocks] } {
    set clocks none
  }
  set gate ""
  set net [$pin net]
  set members [$net pin_iterator]
  while { [$members has_next] } {
    set member [$members next]
    if { [$member is_driver] && ![$member is_top_level_port] && [dict exists $clock_cells [$member instance]] } {
      set gate [lindex [dict get $clock_cells [$member instance]] 2]
    }
  }
  $members finish
  set flop_gate($name) $gate
  regsub {\$.*$} $name {} rtl_name
  regsub -all {\[[0-9]+\]} $rtl_name {} rtl_name
  regsub -all {\[[0-9]+\]} $gate {} gate_group
  regsub {/u_cell$} $gate_group {} gate_group
  dict update register_groups $rtl_name entry {
    if { ![info exists entry] } {
      set entry [dict create count 0 power 0.0 clock_density 0.0 q_density 0.0 clocks {} gates {} gate_groups {}]
    }
    dict incr entry count
    dict set entry power [expr { [dict get $entry power] + $clock_pin_internal($name) }]
    dict set entry clock_density [expr { [dict get $entry clock_density] + $clock_density($name) }]
    dict set entry q_density [expr { [dict get $entry q_density] + $q_density($name) }]
    foreach clock $clocks {
      if { $clock ni [dict get $entry clocks] } {
        dict lappend entry clocks $clock
      }
    }
    if { $gate ne "" && $gate ni [dict get $entry gates] } {
      dict lappend entry gates $gate
      if { $gate_group ni [dict get $entry gate_groups] } {
        dict lappend entry gate_groups $gate_group
      }
    }
    if { $gate eq "" && "free" ni [dict get $entry gate_groups] } {
      dict lappend entry gate_groups free
    }
  }
}

# Register table, by clock pin power
set ranked [lsort -real -decreasing -index 1 [lmap {rtl_name entry} $register_groups {
  list $rtl_name [dict get $entry power]
}]]
lappend lines ""
lappend lines [format "%-52s %5s %-40s %9s %9s %9s" "Register group" Flops Clock "Clock pin" "Clock" "Q change"]
lappend lines [format "%-52s %5s %-40s %9s %9s %9s" "" "" "" "(mW)" "(MHz)" "(%)"]
foreach item [lrange $ranked 0 39] {
  set rtl_name [lindex $item 0]
  set entry [dict get $register_groups $rtl_name]
  set gates [dict get $entry gates]
  set gate_groups [dict get $entry gate_groups]
  if { $gate_groups eq "free" } {
    set how free
  } elseif { [llength $gate_groups] == 1 && [llength $gates] == 1 } {
    set how "gate [lindex $gate_groups 0]"
  } else {
    set how "[llength $gates] gates [join $gate_groups {, }]"
  }
  set count [dict get $entry count]
  set edge_density [dict get $entry clock_density]
  lappend lines [format "%-52s %5d %-40s %9.3f %9.2f %9.2f" $rtl_name $count "[join [dict get $entry clocks] +], $how" \
    [expr { 1e3 * [dict get $entry power] }] [expr { $edge_density / 2.0 / $count / 1e6 }] \
    [expr { $edge_density > 0.0 ? 100.0 * 2.0 * [dict get $entry q_density] / $edge_density : 0.0 }]]
}
lappend lines ""
lappend lines "Clock is the rising-edge rate at the flops' clock pins, Q change the share of those edges on which Q changes."

# Register clock pins of idle and of gated flops
set idle_count 0
set idle_mw 0.0
set gated_count 0
set gated_mw 0.0
set clock_pins_mw 0.0
foreach flop $flops {
  set name $flop_name($flop)
  set clock_pins_mw [expr { $clock_pins_mw + 1e3 * $clock_pin_internal($name) }]
  if { $flop_gate($name) ne "" } {
    incr gated_count
    set gated_mw [expr { $gated_mw + 1e3 * $clock_pin_internal($name) }]
  }
  if { 2.0 * $q_density($name) < 0.01 * $clock_density($name) } {
    incr idle_count
    set idle_mw [expr { $idle_mw + 1e3 * $clock_pin_internal($name) }]
  }
}
lappend lines [format "Flops behind clock gates: %d, with %.3f mW of clock pin power" $gated_count $gated_mw]
lappend lines [format "Flops whose Q changes on under 1%% of their clock edges: %d of %d, %.3f mW of %.3f mW of clock pin power (%.1f%% of the total)" \
  $idle_count [llength $flops] $idle_mw $clock_pins_mw [expr { 100.0 * $idle_mw / $total_mw }]]

# Sort every instance into a unit of the design
# Registers, macros and cells that keep a name go by it. Logic without a name goes to the unit of
# the first named cell, in the order of the table, whose inputs it feeds; the scan, reset and test
# pins of flops are not followed, so that their buffers stay apart.
set unit_rules {
  "Receivers and FIFOs" {^u_core/u_(rx|fifo|locked_sync|enable_sync)[0-9]}
  "Arbiter" {^u_core/u_arbiter/}
  "History" {^u_core/u_correction/(u_hist[0-9]/|g_history_pins|write_|history_capture|s[0-9]_history)}
  "Coefficients" {^u_core/u_correction/(u_coef[0-9]/|g_static_pins\[[01]\])}
  "Calibration" {^u_core/u_correction/(u_cal/|g_static_pins\[2\])}
  "Correction" {^u_core/u_correction/}
  "Linearization" {^u_core/u_linearize/}
  "Summer" {^u_core/u_summer/}
  "Trigger transmitter" {^u_core/u_trigger_tx/}
  "Registers and serial port" {^u_core/u_(regs|spi)/}
  "Clocks and resets" {^u_core/u_clocks/}
}
set unit_order [concat [dict keys $unit_rules] [list "Clock network" "Reset, scan and port logic" "Pads" \
  "Fill, antenna and tie cells"]]
foreach unit $unit_order {
  set unit_sum($unit) {0 0.0 0.0 0.0 0.0}
}
proc add_unit { unit count registers clock_pins cells macros } {
  lassign $::unit_sum($unit) old_count old_registers old_clock_pins old_cells old_macros
  set ::unit_sum($unit) [list [expr { $old_count + $count }] [expr { $old_registers + $registers }] \
    [expr { $old_clock_pins + $clock_pins }] [expr { $old_cells + $cells }] [expr { $old_macros + $macros }]]
}

set unit_of [dict create]
set starts {}
foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  set group $instance_group($name)
  if { $group in {tree gates clock_logic latches} } {
    dict set unit_of $inst "Clock network"
  } elseif { $group eq "pads" } {
    dict set unit_of $inst "Pads"
  } elseif { $group eq "physical" } {
    dict set unit_of $inst "Fill, antenna and tie cells"
  } else {
    set rank 0
    foreach {unit pattern} $unit_rules {
      if { [regexp $pattern $name] } {
        dict set unit_of $inst $unit
        lappend starts [list $rank $inst]
        break
      }
      incr rank
    }
  }
}
set skipped_ports {CLK SCD SCE RESET_B SET_B}
set walked 0
foreach start [lsort -integer -index 0 $starts] {
  set unit [dict get $unit_of [lindex $start 1]]
  set queue [list [lindex $start 1]]
  while { [llength $queue] } {
    set queue [lassign $queue inst]
    set is_flop [expr { $instance_group([string map {\\ {}} [get_full_name $inst]]) eq "registers" }]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if { $is_flop && [get_property $pin lib_pin_name] in $skipped_ports } {
        continue
      }
      set net [$pin net]
      if { $net eq "NULL" } {
        continue
      }
      set members [$net pin_iterator]
      while { [$members has_next] } {
        set member [$members next]
        if { ![$member is_driver] || [$member is_top_level_port] } {
          continue
        }
        set driver [$member instance]
        if { [dict exists $unit_of $driver] } {
          continue
        }
        if { $instance_group([string map {\\ {}} [get_full_name $driver]]) ne "logic" } {
          continue
        }
        dict set unit_of $driver $unit
        lappend queue $driver
        incr walked
      }
      $members finish
    }
  }
}
puts "Units: $walked cells without a name placed by the cells that they feed"

foreach inst $instances {
  set name [string map {\\ {}} [get_full_name $inst]]
  set unit [expr { [dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "Reset, scan and port logic" }]
  set mw [expr { 1e3 * ($internal($name) + $switching($name) + $leakage($name)) }]
  switch -- $instance_group($name) {
    registers {
      add_unit $unit 1 $mw [expr { 1e3 * $clock_pin_internal($name) }] 0.0 0.0
    }
    macros {
      add_unit $unit 1 0.0 0.0 0.0 $mw
    }
    default {
      add_unit $unit 1 0.0 0.0 $mw 0.0
    }
  }
}

# Print the unit table
set unit_total_mw 0.0
foreach unit $unit_order {
  lassign $unit_sum($unit) count registers clock_pins cells macros
  set unit_total_mw [expr { $unit_total_mw + $registers + $cells + $macros }]
}
lappend lines ""
lappend lines [format "%-30s %7s %10s %10s %10s %10s %10s %7s" Unit Cells Registers "Clock pins" "Other" Macros Total Share]
lappend lines [format "%-30s %7s %10s %10s %10s %10s %10s %7s" "" "" (mW) (mW) (mW) (mW) (mW) (%)]
foreach unit $unit_order {
  lassign $unit_sum($unit) count registers clock_pins cells macros
  set unit_mw [expr { $registers + $cells + $macros }]
  lappend lines [format "%-30s %7d %10.3f %10.3f %10.3f %10.3f %10.3f %7.1f" $unit $count $registers $clock_pins $cells \
    $macros $unit_mw [expr { 100.0 * $unit_mw / $unit_total_mw }]]
}
lappend lines [format "%-30s %7s %10s %10s %10s %10s %10.3f %7.1f" Total "" "" "" "" "" $unit_total_mw 100.0]
lappend lines ""
lappend lines "Registers include their clock pins, which are also given alone. Other is every other cell of the unit."
lappend lines "The clock network holds the tree, the clock gates, the lockup latches and the clock multiplexers."

foreach line $lines {
  puts $line
}
if { [info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne "" } {
  set report [open $::env(REPORT_FILE) w]
  puts $report [join $lines \n]
  close $report
  puts "Table written to $::env(REPORT_FILE)"
}

# Hold the groups to sign-off's total, or at the fast corner to the instances' own
if { abs($total_mw - $instance_mw) > 0.1 } {
  fail [format "groups add up to %.3f mW, the instances to %.3f mW" $total_mw $instance_mw]
}
if { abs($unit_total_mw - $total_mw) > 0.1 } {
  fail [format "units add up to %.3f mW, groups to %.3f mW" $unit_total_mw $total_mw]
}
if { $corner eq "fast" } {
  puts [format "PASS power_breakdown: %d instances in %d groups add up to %.3f mW at the fast corner (sign-off, typical: %.3f mW)" \
    [llength $instances] [llength $group_order] $total_mw $signoff_mw]
  exit 0
}
if { abs($total_mw - $table_mw) > 0.1 } {
  fail [format "groups add up to %.3f mW, sign-off's instance table to %.3f mW" $total_mw $table_mw]
}
if { abs($total_mw - $signoff_mw) > 0.1 } {
  fail [format "groups add up to %.3f mW, report.json gives %.3f mW" $total_mw $signoff_mw]
}
puts [format "PASS power_breakdown: %d instances in %d groups add up to %.3f mW, sign-off %.3f mW" \
  [llength $instances] [llength $group_order] $total_mw $signoff_mw]
