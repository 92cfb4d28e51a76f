# Database of the final layout for the open tools

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_db $::env(DB_FILE)
puts "Wrote $::env(DB_FILE)"
