# Timing model of the chip at one corner

read_db $::env(DB_FILE)
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}

# Leave the board's driver and load out of the model, so that its arcs
# take the reader's own. A model with the driver counts its delay into
# every arc from an input.
set view_sdc [file rootname $::env(LIBERTY_FILE)].view.sdc
set input [open $::env(SDC_FILE)]
set output [open $view_sdc w]
set dropped {}
while { [gets $input line] >= 0 } {
  if { [regexp {^\s*(set_driving_cell|set_load)\s} $line -> command] } {
    lappend dropped $command
    continue
  }
  puts $output $line
}
close $input
close $output
if { [lsort -unique $dropped] != {set_driving_cell set_load} } {
  error "$::env(SDC_FILE) sets no board driver or load to leave out."
}
read_sdc $view_sdc
file delete $view_sdc

read_spef $::env(SPEF_FILE)
report_worst_slack -max
report_worst_slack -min

puts "Writing $::env(LIBERTY_FILE)"
write_timing_model -library_name blesbok_tcs_$::env(CORNER) -cell_name blesbok_tcs $::env(LIBERTY_FILE)
