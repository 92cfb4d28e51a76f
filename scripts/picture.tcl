# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw pads, macros and cells, without wires
set side [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
puts "Writing $::env(IMAGE_FILE)"
save_image -resolution [expr { $side / 1400.0 }] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
