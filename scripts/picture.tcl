# Layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw pads, macros and cells, without wires
set side [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1400 }]
puts "Writing $::env(IMAGE_FILE)"
save_image -resolution [expr { $side / double($width) }] \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
