# Wire model of the estimates before routing

# Read the tables of the routed extraction's rules, each under its pattern
# name (such as "3 OVER 2 UNDER 4"), as rows of distance, coupling, fringe
# and resistance
set rules_file $::env(ROUTED_RCX_RULES)
set stream [open $rules_file]
set rule_tables [dict create]
set pattern {}
while { [gets $stream line] >= 0 } {
  set words [regexp -all -inline {\S+} $line]
  if { [regexp {^Metal (\d+( (RESOVER|OVER|UNDER|DIAGUNDER) \d+)+)$} [join $words] -> name] } {
    set pattern $name
  } elseif { [lindex $words 0] == "DIST" && $pattern != {} } {
    dict set rule_tables $pattern {}
  } elseif { [lindex $words 0] == "END" } {
    set pattern {}
  } elseif { $pattern != {} && [llength $words] == 4 } {
    dict lappend rule_tables $pattern $words
  }
}
close $stream

# Interpolate a column of a table at a distance, holding the end rows
# beyond the table
proc rule_value { rows column distance } {
  set previous {}
  foreach row $rows {
    if { [lindex $row 0] >= $distance } {
      if { $previous == {} } {
        return [lindex $row $column]
      }
      lassign [list [lindex $previous 0] [lindex $previous $column]] x0 y0
      lassign [list [lindex $row 0] [lindex $row $column]] x1 y1
      return [expr { $y0 + ($y1 - $y0) * ($distance - $x0) / ($x1 - $x0) }]
    }
    set previous $row
  }
  return [lindex $previous $column]
}

# Look up a table, which the rules must hold with rows
proc rule_table { tables name } {
  if { ![dict exists $tables $name] || [llength [dict get $tables $name]] == 0 } {
    utl::error FLW 790 "The extraction rules $::env(ROUTED_RCX_RULES) have no table $name."
  }
  return [dict get $tables $name]
}

# Take each signal layer's resistance from its RESOVER table, which the
# extraction uses for a wire of the layer's width. Take its capacitance,
# ground and coupling to both sides, from the table of a wire between the
# layers below and above, with a neighbour on the next track but one on
# each side. The rules give ohm and fF per nm, which are kohm and pF per um.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set block [ord::get_db_block]
set bottom [$block getMinRoutingLayer]
set top [$block getMaxRoutingLayer]
set layer_values {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { [$layer getType] != "ROUTING" || $level < $bottom || $level > $top } {
    continue
  }
  set pitch [expr { [$layer getPitch] / double($dbu) }]
  set width [expr { [$layer getWidth] / double($dbu) }]
  set spacing [expr { 2 * $pitch - $width }]
  set resistance [rule_value [rule_table $rule_tables "$level RESOVER 0"] 3 0]
  set rows [rule_table $rule_tables "$level OVER [expr { $level - 1 }] UNDER [expr { $level + 1 }]"]
  set capacitance [expr { 2 * ([rule_value $rows 1 $spacing] + [rule_value $rows 2 $spacing]) }]
  lappend layer_values [list [$layer getName] [$layer getDirection] $resistance $capacitance]
  utl::info FLW 791 [format "Wire model %s: %.3f ohm/um, %.4f fF/um nominal at %.2f um spacing" \
    [$layer getName] [expr { $resistance * 1e3 }] [expr { $capacitance * 1e3 }] $spacing]
}

# Set the layers and the wires of each corner, with the capacitance scaled
# as the routed extraction scales it there. Wires of each direction take
# the mean of that direction's layers, since the estimate does not know
# which layer a wire will take.
foreach corner $::env(CORNERS) {
  set scale_name [string toupper $corner]_CAP_SCALE
  if { ![info exists ::env($scale_name)] } {
    utl::error FLW 793 "No capacitance scale $scale_name for corner $corner."
  }
  set scale $::env($scale_name)
  set sums [dict create HORIZONTAL {0 0 0} VERTICAL {0 0 0}]
  foreach item $layer_values {
    lassign $item name direction resistance capacitance
    set capacitance [expr { $capacitance * $scale }]
    set_layer_rc -layer $name -corner $corner -resistance $resistance -capacitance $capacitance
    lassign [dict get $sums $direction] count resistance_sum capacitance_sum
    dict set sums $direction [list [incr count] [expr { $resistance_sum + $resistance }] \
      [expr { $capacitance_sum + $capacitance }]]
  }
  lassign [dict get $sums HORIZONTAL] h_count h_resistance h_capacitance
  lassign [dict get $sums VERTICAL] v_count v_resistance v_capacitance
  set h_resistance [expr { $h_resistance / $h_count }]
  set h_capacitance [expr { $h_capacitance / $h_count }]
  set v_resistance [expr { $v_resistance / $v_count }]
  set v_capacitance [expr { $v_capacitance / $v_count }]
  set_wire_rc -corner $corner -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance
  utl::info FLW 792 [format "Wire model at %s: horizontal %.3f ohm/um %.4f fF/um, vertical %.3f ohm/um %.4f fF/um" \
    $corner [expr { $h_resistance * 1e3 }] [expr { $h_capacitance * 1e3 }] \
    [expr { $v_resistance * 1e3 }] [expr { $v_capacitance * 1e3 }]]
}
