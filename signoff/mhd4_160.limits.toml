# Limoges-MHD detector, four-bin speed grade at 160 MHz with six SRAM macros, flat block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned 32,500 cells as placed at four bins and six macros; the ceiling is twice that
cells = 65000

[limits]
ir_drop_pct = 3.0

# Metal1 to TopMetal1; TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 160 MHz at slow 1.08 V 125 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

# APB clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# west: sample stream from the channelizer
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# east: LLR stream to the turbo decoder, across the die
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 50

# north: APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# south: memory BIST access to every SRAM
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# south: scan chains in shift, a quarter period each way
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# 80 Msymbol/s at 160 MHz: one 256-symbol burst every 512 cycles, from the workload run's FIGURE burst_cycles line
[[goal]]
figure = "bench_burst_cycles"
max = 512

# outline: the four-bin block's frozen 3:2 die, 1759.68 x 1175.58 um, so that the speed grade takes its place in the chip
[[goal]]
figure = "die_area_um2"
min = 2068644
max = 2068646
