# Router settings of our own

# Turn off the repairs' buffering of nets against crosstalk. No limit asks
# for it, and on a die of this size it adds thousands of buffers that
# crowd the channels. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Extract the routed wires for timing, with OpenROAD's extractor from the
# written DEF. The router's own extraction put the same total capacitance on
# the layout, but split it otherwise between ground and coupling, with up to
# 5% more or less on a net than sign-off's, which read the weakly driven
# history write data 0.12 ns slower. The pads' outside nets reach their
# bond pads by abutment alone. The extractor puts 1.6 pF on each of
# those nets, for the port shape over the bond pad, which no layout change
# can take off; the flow's repairs keep the pins' own loads there instead.
# The slow and fast scenes scale the rules' capacitance by SLOW_CAP_SCALE and
# FAST_CAP_SCALE of the layout settings. The timer takes the result from SPEF
# files only.
proc extract_routed_wires { rules spef } {
  write_def $spef.def
  set log $spef.extract.log
  if { [catch { exec env EXTRACT_DEF=$spef.def EXTRACT_RULES=$rules EXTRACT_SPEF=$spef.full \
                  openroad -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract.tcl > $log 2>@1 } message]
       || ![file exists $spef.full] } {
    utl::error FLW 784 "Extraction stopped, see $log: $message"
  }
  file delete $spef.def
  set input [open $spef.full]
  set outputs [dict create max [open $spef.max w] min [open $spef.min w]]
  set scales [dict create max $::env(SLOW_CAP_SCALE) min $::env(FAST_CAP_SCALE)]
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
        set ::extracted_unit $line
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


# Keep the named nets, the clock tree's trunk and branches, on Metal4 and
# Metal5, in global routing and in the estimates before it
proc route_on_upper_layers { names } {
  set_net_routing -layers Metal4-Metal5 [get_nets $names]
}
