# dpd_chip.limits.toml: Chitinar-DPD specification limits

kind = "block"
kit = "ihp-sg13g2"
cells = 55000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func", "bist"]
period_ns = 34.72
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pix_clk"]
modes = ["shift"]
period_ns = 160.0
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["spi_sck"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]
optional = true

# Port budgets by interface
[[timing.port]]
name = ["pix_*"]
modes = ["func", "bist"]
input_ns = [0.0, 22.5]
output_ns = [0.0, 22.5]
load_ff = 10000.0

[[timing.port]]
name = ["spi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]
load_ff = 10000.0

[[timing.port]]
name = ["rst_n", "irq"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 10000.0

[[timing.port]]
name = ["*"]
load_ff = 10000.0

# Throughput
[[goal]]
figure = "decode_cycles_x_lanes"
value = "bench_decode_cycles * bench_lanes"
max = 48000

[[goal]]
figure = "frames_per_s"
value = "115200000.0 / bench_frame_cycles"
min = 500

# Outline at RTL freeze: 53% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 5267025
