# Scan shift and capture mode

source [file join [file dirname [info script]] blesbok_tcs_board.sdc]

# Core clock at the tester's rate. In test mode every domain runs on it through its clock
# multiplexer, so it is the only clock.
create_clock -name clk -period 40.0 [get_ports clk]

# Clock margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode is held high by the tester in this mode, which clocks every domain from clk and takes
# every asynchronous reset straight from rst_n. scan_en stays free, so that shift and capture
# paths, those between the functional domains included, are both timed.
set_case_analysis 1 [get_ports test_mode]

# Tester inputs: scan inputs on dig0_data[0] to dig3_data[0], the other pins for capture, and
# scan_en, which the tester drives like the scan inputs. Each is held to a fifth of the period.
set_input_delay -clock clk -min 1.5 [get_ports {dig0_data[*] dig1_data[*] dig2_data[*] dig3_data[*]}]
set_input_delay -clock clk -max 8.0 [get_ports {dig0_data[*] dig1_data[*] dig2_data[*] dig3_data[*]}]
set_input_delay -clock clk -min 1.5 [get_ports {spi_mosi spi_cs_n scan_en}]
set_input_delay -clock clk -max 8.0 [get_ports {spi_mosi spi_cs_n scan_en}]

# Tester strobes: scan outputs on trig_data[3:0], and the other outputs for capture
set_output_delay -clock clk -min -1.0 [get_ports {trig_data[*] trig_clk spi_miso}]
set_output_delay -clock clk -max 8.0 [get_ports {trig_data[*] trig_clk spi_miso}]

# rst_n is held high during shift and reaches every asynchronous reset straight from its pad. The
# tester moves it only while clk is stopped, so bound it to half the shift period and drop the
# removal checks.
set_max_delay 20.0 -from [get_ports rst_n] -ignore_clock_latency
# rst_n has no removal check against clk
set_false_path -hold -from [get_ports rst_n]
