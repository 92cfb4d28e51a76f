# Functional mode

source [file join [file dirname [info script]] blesbok_tcs_board.sdc]

# Core clock
create_clock -name clk -period 7.5 [get_ports clk]

# The divider's own output would stop the clock tree builder, so the divided clock is created on
# the output of its test-mode multiplexer, which passes the divider in this mode.
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 [get_pins u_core/u_clocks/u_div2_mux/u_cell/X]

# Forwarded trigger clock. Its flop takes the inverted divider on the falling edge of clk, so it
# rises on the fourth and falls on the sixth edge of clk, 11.25 ns after each clk_div2 edge.
create_generated_clock -name trig_clk -source [get_ports clk] -master_clock clk -edges {4 6 8} [get_ports trig_clk]

# Until the tree is built, clocks are ideal and trig_clk would arrive without the delay of its flop
# and output pad, which the trigger data pass too. Give it that delay at the slow corner until then,
# and take it off again when the constraints are read after the tree, so that the measured one counts.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency -source [get_clocks trig_clk]
} else {
    set_clock_latency -source 5.0 [get_clocks trig_clk]
}

# Digitizer clocks
create_clock -name dig0_clk -period 10.0 [get_ports dig0_clk]
create_clock -name dig1_clk -period 10.0 [get_ports dig1_clk]
create_clock -name dig2_clk -period 10.0 [get_ports dig2_clk]
create_clock -name dig3_clk -period 10.0 [get_ports dig3_clk]

# Serial clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Clock margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode is held low on the board in this mode, which selects the functional clocks and the
# synchronized resets in every clock and reset multiplexer.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low on the board in this mode, which keeps the clock gates' test enables off.
set_case_analysis 0 [get_ports scan_en]

# Digitizer ports, against their forwarded clocks at the pins
set_input_delay -clock dig0_clk -min 1.5 [get_ports {dig0_data[*]}]
set_input_delay -clock dig0_clk -max 4.5 [get_ports {dig0_data[*]}]
set_input_delay -clock dig1_clk -min 1.5 [get_ports {dig1_data[*]}]
set_input_delay -clock dig1_clk -max 4.5 [get_ports {dig1_data[*]}]
set_input_delay -clock dig2_clk -min 1.5 [get_ports {dig2_data[*]}]
set_input_delay -clock dig2_clk -max 4.5 [get_ports {dig2_data[*]}]
set_input_delay -clock dig3_clk -min 1.5 [get_ports {dig3_data[*]}]
set_input_delay -clock dig3_clk -max 4.5 [get_ports {dig3_data[*]}]

# Trigger link, against the forwarded clock at the pins. The cable driver needs 8.0 ns of setup
# and 1.0 ns of hold around each rising edge of trig_clk.
set_output_delay -clock trig_clk -min -1.0 [get_ports {trig_data[*]}]
set_output_delay -clock trig_clk -max 8.0 [get_ports {trig_data[*]}]

# Serial port data input. A mode 0 master moves MOSI within 40 ns after a falling edge of
# spi_sclk, and the slave samples it on the next rising edge.
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -max 40.0 [get_ports spi_mosi]

# Serial select. The master moves spi_cs_n within 40 ns after a rising edge of spi_sclk, so the
# shifter's reset release meets the next rising edge and the MISO enable that it drives meets the
# master's next sample.
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -max 40.0 [get_ports spi_cs_n]

# Serial port output. MISO changes after the rising edge on which the master samples the previous
# bit and is sampled on the next one, with 45 ns of output delay.
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]

# rst_n is asynchronous to every clock. Its release reaches each running domain through a reset
# synchronizer, and the held serial registers while spi_sclk is stopped. Bound it to one core
# period so that it is asserted at once everywhere, and drop the removal checks.
set_max_delay 7.5 -from [get_ports rst_n] -ignore_clock_latency
# rst_n has no removal check against any clock
set_false_path -hold -from [get_ports rst_n]

# Digitizer and serial domains into the core. Every such path ends in a two-flop synchronizer, or
# carries FIFO entries and SPI commands that are held stable until a synchronized pointer or toggle
# qualifies them, so it is bounded to one core period.
set_max_delay 7.5 -from [get_clocks {dig0_clk dig1_clk dig2_clk dig3_clk spi_sclk}] -to [get_clocks clk] -ignore_clock_latency
# Into the core, no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks {dig0_clk dig1_clk dig2_clk dig3_clk spi_sclk}] -to [get_clocks clk]

# Core into the digitizer domains: read pointers, the processing enable and the port resets, each
# into a synchronizer, bounded to one core period.
set_max_delay 7.5 -from [get_clocks clk] -to [get_clocks {dig0_clk dig1_clk dig2_clk dig3_clk}] -ignore_clock_latency
# Into the digitizer domains, no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk] -to [get_clocks {dig0_clk dig1_clk dig2_clk dig3_clk}]

# Core into the serial domain: the answer toggle into its synchronizer and the held answer data,
# bounded to one core period.
set_max_delay 7.5 -from [get_clocks clk] -to [get_clocks spi_sclk] -ignore_clock_latency
# Into the serial domain, no hold check across the asynchronous boundary
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
