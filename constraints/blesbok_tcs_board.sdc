# Board and pad limits

# Drive every input from the board's buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load the trigger link with the cable driver, and the serial output with its one receiver
set_load 10.0 [get_ports {trig_clk trig_data[*]}]
set_load 5.0 [get_ports spi_miso]

# The board loads lie above the Liberty max_capacitance of the output pads' outside pins
# (2.6 pF for the 30 mA output pad, 0.7 pF for the 30 mA three-state pad, at the slow corner), while
# their delay and slew tables reach 30 pF and 10 pF. Hold these ports to the tables' range instead.
set_max_capacitance 30.0 [get_ports {trig_clk trig_data[*]}]
set_max_transition 5.98 [get_ports {trig_clk trig_data[*]}]
set_max_capacitance 10.0 [get_ports spi_miso]
set_max_transition 3.90 [get_ports spi_miso]

# Fan-out limit of the kit
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
