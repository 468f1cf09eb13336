# Veneer-G2D, the specification's limits for the chip

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 placed cells; synthesis may reach 1.5 times this
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% per rail at 1.25 times the workload's power is 1.6% at its power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# seal ring and fill
[decks]
density = true

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.518

[[timing.clock]]
name = ["psram_ck"]
modes = ["func", "mbist"]
period_ns = 30.072

[[timing.clock]]
name = ["panel_pclk"]
modes = ["func", "mbist"]
period_ns = 30.072

[[timing.clock]]
name = ["host_sclk"]
modes = ["func", "mbist"]
period_ns = 20.0

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# PSRAM, on each edge of the forwarded clock
[[timing.port]]
name = ["psram_dq*"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.0]
both_edges = true

[[timing.port]]
name = ["psram_ce_n"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.0]

# host quad SPI
[[timing.port]]
name = ["host_io*", "host_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

# JTAG
[[timing.port]]
name = ["jtag_tdi", "jtag_tms", "jtag_tdo"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# panel, on the forwarded pixel clock
[[timing.port]]
name = ["panel_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 13.0]

# scan in, scan out and scan enable
[[timing.port]]
name = ["panel_data*", "host_cs_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# board
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# one pixel per clock while both caches hit
[[goal]]
figure = "bench_hit_pixels_per_kcycle"
min = 990

# the outline fixed at the RTL freeze: a 2,440 um square die with its seal ring
[[goal]]
figure = "die_area_um2"
max = 5953600
