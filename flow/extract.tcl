# Routed wire extraction

foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Show the cut layers' resistance, which comes from the technology LEF
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "CUT" } {
    puts "Cut layer [$layer getName]: [$layer getResistance] ohm"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
