# Roscoff-WIC chip level: the specification's limits
# Requirements section 4 (targets), section 2 (size) and exit criteria 1 and 4.
kind = "block"
kit = "ihp-sg13g2"

# Twice the top level's own estimate: strip writer and read select 2,500,
# packer 2,500, SPI and control 2,000. The lanes are hardened blocks.
cells = 14000

[limits]
# 3% static drop per rail, shared between the levels: 2% here, 1% in a lane.
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# Seal ring and fill are ours, so the filled chip meets the density rules.
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Power: the sustained workload's run at the typical corner, the basis of
# every release's power figure (specification, section 11)
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

# Clocks: setup uncertainty 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["sys_clk"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.353]

[[timing.clock]]
name = ["sys_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan capture: test_mode high and scan_en low, every domain on sys_clk from
# the tester at the shift rate.
[[timing.clock]]
name = ["sys_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 47.058
uncertainty_ns = [0.05, 1.412]

[[timing.clock]]
name = ["lnk_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["lnk_fclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Pixel port: 9 ns maximum and 2 ns minimum to each pixel clock edge.
[[timing.port]]
name = ["pix_d"]
modes = ["func"]
input_ns = [2.0, 9.0]
both_edges = true

[[timing.port]]
name = ["pix_lval", "pix_fval"]
modes = ["func"]
input_ns = [2.0, 9.0]

# Stream outputs: 8 ns output delay to the forwarded clock, held 2 ns after it.
[[timing.port]]
name = ["lnk_d", "lnk_valid"]
modes = ["func"]
output_ns = [-2.0, 8.0]
load_ff = 10000.0

# Ready: 9 ns input delay; no minimum is given, so none is assumed.
[[timing.port]]
name = ["lnk_ready"]
modes = ["func"]
input_ns = [0.0, 9.0]

# SPI: 40 ns input delay, 50 ns output delay.
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 50.0]

# Board load of 10 pF on every output pad.
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# Exit criterion 4: 256 pixels per 4,096 cycles per lane, in a sustained run
# of at least two full-width strips.
[[goal]]
figure = "bench_lane_tile_cycles"
max = 4096

[[goal]]
figure = "bench_sustained_tiles"
min = 128

# Outline at RTL freeze: a 3,430 um square die from 53% core utilisation
# (specification, section 10); it never grows.
[[goal]]
figure = "die_area_um2"
max = 11764900
