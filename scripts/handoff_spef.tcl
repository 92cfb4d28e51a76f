# Parasitics of the final layout at each corner

read_db $::env(DB_FILE)

# Extract as the routed stages do. Their procedure reads its result into
# the flow's four timing scenes, so they are defined here too.
define_corners slow fast shift_slow shift_fast
source $::env(LAYOUT_SETTINGS_TCL)
set stem [file rootname $::env(TYP_SPEF)]
extract_routed_wires $::env(ROUTED_RCX_RULES) $stem

# Take the slow and fast files as they are
file rename -force $stem.max $::env(SLOW_SPEF)
file rename -force $stem.min $::env(FAST_SPEF)
puts "Wrote $::env(SLOW_SPEF) and $::env(FAST_SPEF)"

# Give the typical file the extraction's own capacitance unit. It holds the
# same nets as the other two, whose units carry the corners' scaling.
if { ![info exists ::extracted_unit] } {
  error "The extraction wrote no *C_UNIT line."
}
set unit $::extracted_unit
set input [open $::env(SLOW_SPEF)]
set output [open $::env(TYP_SPEF) w]
while { [gets $input line] >= 0 } {
  if { [string match "\*C_UNIT *" $line] } {
    set line $unit
  }
  puts $output $line
}
close $input
close $output
puts "Wrote $::env(TYP_SPEF) with $unit"
