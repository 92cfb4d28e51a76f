# Database to DEF

puts "Writing $::env(DEF_FILE)"
read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
