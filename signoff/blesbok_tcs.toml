include = "signoff/blesbok_tcs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/blesbok_tcs.v"
odb = "build/flow/final.open.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blesbok_tcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blesbok_tcs_shift.sdc"]

# the pads' own views beside the core cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# serial chip select, moved by the master like MOSI
[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 40.0]

# tester budgets in the shift mode, a fifth of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.5, 8.0]
output_ns = [-1.0, 8.0]

[[timing.macro_pin]]
name = ["pad_trig_clk/pad", "pad_trig_data0/pad", "pad_trig_data1/pad", "pad_trig_data2/pad", "pad_trig_data3/pad", "pad_spi_miso/pad"]
reason = "The 10 pF board load is above the output pads' Liberty max_capacitance (2.6 pF at the slow corner), while their delay tables reach 30 pF; the constraints hold these ports to the tables' range."
