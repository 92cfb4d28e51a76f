# blesbok_tcs: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # twice the planned 30,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock, 133.3 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

# scan shift, 25 MHz on the core clock pad
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# trigger serializer, core divided by two
[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

# forwarded trigger clock
[[timing.clock]]
name = "trig_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

# digitizer forwarded clocks, 100 MHz
[[timing.clock]]
name = "dig*_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

# SPI, 10 MHz
[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.225]

# board driver at every input, and the serial output's one receiver on the module board
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# trigger link into the cable driver
[[timing.port]]
name = "trig_*"
load_ff = 10000

[[timing.port]]
name = "dig*_data*"
modes = ["func"]
input_ns = [1.5, 4.5]
against = "pin"

[[timing.port]]
name = "trig_data*"
modes = ["func"]
output_ns = [-1.0, 8.0]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 45.0]
against = "pin"

# one sample per core cycle, sustained
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# last input beat to first trigger beat, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 22

# outline at RTL freeze: 1,512.00 um core at 52%, die 2,237.76 um square
[[goal]]
figure = "die_area_um2"
max = 5007570
