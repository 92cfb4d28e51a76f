# Abstract of the chip

read_db $::env(DB_FILE)

# Keep the pins open and merge the rest of each layer's metal into blockages
puts "Writing $::env(LEF_FILE)"
write_abstract_lef $::env(LEF_FILE)
