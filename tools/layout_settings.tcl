# Router settings of our own

# Turn off the repairs' buffering of nets against crosstalk. No limit asks
# for it, and on a die of this size it adds thousands of buffers that
# crowd the channels. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Give each cut layer the resistance of the technology LEF again. The
# platform's wire settings put the vias at a tenth of it (2 ohm for 20), and
# the database keeps that, so the extractor saw a third of sign-off's total
# resistance and the flow read 0.15 ns more setup slack than sign-off.
proc restore_cut_resistance { lef } {
  set stream [open $lef]
  set text [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  set layer {}
  set restored {}
  foreach line [split $text "\n"] {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer } {
      set layer {}
    } elseif { $layer != {} && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
      set db_layer [$tech findLayer $layer]
      if { $db_layer != "NULL" && [$db_layer getType] == "CUT" } {
        $db_layer setResistance $ohms
        lappend restored "$layer $ohms"
      }
    }
  }
  if { [llength $restored] == 0 } {
    utl::error FLW 783 "No cut layer resistance in $lef."
  }
  puts "Cut resistance from the technology LEF: [join $restored {, }] ohm"
}

# Extract the routed wires for timing. The pads' outside nets reach their
# bond pads by abutment alone, with no wire that the extractor can follow,
# so it keeps its result despite those opens; the router's own check still
# finds every open of the core's nets. The extractor puts 1.6 pF on each of
# those nets, for the port shape over the bond pad, which no layout change
# can take off; the flow's repairs keep the pins' own loads there instead.
# The kit's rules are nominal: the slow scenes take 12% more capacitance and
# the fast ones 12% less, the spread of the kit's other rule sets. The timer
# takes the result from SPEF files only.
proc extract_routed_wires { rules spef } {
  restore_cut_resistance $::env(TECH_LEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  write_spef $spef.full
  set input [open $spef.full]
  set outputs [dict create max [open $spef.max w] min [open $spef.min w]]
  set scales [dict create max 1.12 min 0.88]
  set block {}
  set port_net 0
  set dropped 0
  while { [gets $input line] >= 0 } {
    if { [string match "\*D_NET *" $line] } {
      set block [list $line]
      set port_net 0
      continue
    }
    if { $block != {} } {
      lappend block $line
      if { [string match "\*P *" $line] } {
        set port_net 1
      }
      if { $line == "*END" } {
        if { $port_net } {
          incr dropped
        } else {
          dict for {side stream} $outputs {
            puts $stream [join $block "\n"]
          }
        }
        set block {}
      }
      continue
    }
    dict for {side stream} $outputs {
      if { [regexp {^\*C_UNIT ([0-9.]+) (\S+)} $line -> unit name] } {
        puts $stream "*C_UNIT [expr { $unit * [dict get $scales $side] }] $name"
      } else {
        puts $stream $line
      }
    }
  }
  close $input
  dict for {side stream} $outputs {
    close $stream
  }
  file delete $spef.full
  puts "Extraction: $dropped port nets left to their pins' loads"
  foreach scene {slow shift_slow} {
    read_spef -corner $scene $spef.max
  }
  foreach scene {fast shift_fast} {
    read_spef -corner $scene $spef.min
  }
}

# Count the gcell edges of the last global route that lack free tracks.
# The router counts an edge over its adjusted capacity as overflow even
# where the layer still has free tracks, and says which in GRT-9010 or
# GRT-9038; only edges short of tracks stop detailed routing. A log with
# neither message cannot be judged and stops the flow.
proc global_route_shortfall { log } {
  if { ![file exists $log] } {
    utl::error FLW 781 "No global routing log $log to judge the overflow by."
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  set short {}
  foreach line [split $text "\n"] {
    if { [regexp {GRT-9038\].* (\d+) edges short of tracks} $line -> count] } {
      set short $count
    } elseif { [regexp {GRT-9010\].*all have free tracks} $line] } {
      set short 0
    } elseif { [regexp {GRT-9010\] (\d+) gcell edges} $line -> count] } {
      set short $count
    } elseif { [regexp {GRT-0096\]} $line] && $short == {} } {
      set short 0
    }
  }
  if { $short == {} } {
    utl::error FLW 782 "The global routing log $log tells no overflow."
  }
  return $short
}
