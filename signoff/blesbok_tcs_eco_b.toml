include = "signoff/blesbok_tcs.limits.toml"
design = "$source/design.json"
patience = 3

[vars]
source = "build/revb/src"
layout = "build/revb/flow"
revb = "build/revb"
base = "build/mask/flow"

[files]
synth = "$revb/synth/blesbok_tcs.v"
odb = "$layout/final.open.odb"
gds = "$layout/final.gds"

# trigger-mask and masked-status runs beside the frozen ones, which fill the twelve runs of design.json
[[extra_bench]]
top = "tb"
files = ["$source/tb/tcs_tb_pkg.sv", "$source/tb/tcs_tb_bench.sv", "$source/tb/tb_blesbok_tcs.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=mask", "+test=mask +seed=2", "+test=masked", "+test=masked +seed=2"]

# power over the sustained workload's traffic
# The workload run spends about 98% of its length configuring, starting and halting the chip, so
# power, IR drop and current density are taken between the figures that mark its traffic
# (specification, section Sustained workload).
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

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

# scan lockup latches, where a chain passes between clock trees
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, open while the clock is low, hold each chain's bit across a change of clock tree"

# test mode: the reset bypass
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every asynchronous reset comes straight from the rst_n pad, which the tester holds high during shift and capture"

# serial port hold registers, released without a synchronizer
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "spi_sclk runs only during transfers, so the serial port's registers are released by rst_n while their clock is stopped; the first transfer may start 1 us after rst_n rises"

# chip reset into the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted at once and released through a reset synchronizer in each free-running domain"

# port reset bits into the port reset synchronizers
[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.port_reset"]
reason = "CONTROL.PORT_RESET holds a receiver and both sides of its FIFO in reset; each side releases it through its own reset synchronizer"

# Gray pointers and the serial port's toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo*.read_gray", "u_core.u_fifo*.write_gray", "u_core.u_regs.answer_toggle", "u_core.u_spi.command_toggle", "u_core.u_spi.commit_toggle"]
reason = "FIFO pointers cross in Gray code, one bit changing at a time; the serial port's request and answer are toggles"

# processing enable into each digitizer domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.process_enable"]
gated_by = ["u_core.u_clocks.g_port*.u_port_reset.*"]
reason = "level from a flop in clk; the synchronizer is held in reset while its port is"

# FIFO words, read below the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo*.g_entry[*].stored"]
reason = "an entry is read only once the synchronized write pointer has passed it, and is not written again before the synchronized read pointer has"

# serial command and write data, held until the next transfer
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.command", "u_core.u_spi.write_data"]
reason = "held from the edge that toggles command_toggle or commit_toggle until the next transfer; read in clk only after that toggle has passed its synchronizer"

# serial answer, held until the next request
[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.answer_ack", "u_core.u_regs.answer_data", "u_core.u_regs.answer_running"]
reason = "held from the edge that toggles answer_toggle until the next request; loaded into the shifter only after that toggle has passed its synchronizer"

# lock status
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx*.locked"]
reason = "level from a flop in the digitizer domain, set from the receiver's next state, into a two-flop synchronizer in clk"

# scan chains, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement; the chains run from dig0_data[0]..dig3_data[0] to the trig_data output flops, and the lockup latches sit between clock trees"

# revision A's layout: revision B changes only the signal wires, vias and metal fill of Metal1 to
# Metal5 and Via1 to Via4, as A did. The check holds every cell in place and in kind, and the wires
# of each layer listed under layers as they are.
[frozen]
start = "$base/final.open.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_076_flop"]
reason = "revision B's status flop is the spare flop of cluster 76, which joins a leaf of the clk tree and so becomes a sink of the clock tree; its cell, place and kind are those of revision A's layout"

# instances that the revision touches, at most 2% of revision A's
[[goal]]
figure = "touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2.0

# a metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
