kind = "block"
kit = "ihp-sg13g2"

# planned size at 16 taps, corrected from about 32,000 after synthesis at the smallest tap count
cells = 58000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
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

# clocks, setup uncertainty 2% of each period, hold 50 ps

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.1482]

[[timing.clock]]
name = ["vid_clk"]
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.7408]

[[timing.clock]]
name = ["spi_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 2.0]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# video port, system-synchronous on vid_clk, timed at the pads

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [2.0, 24.0]
against = "pin"

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
output_ns = [0.0, 24.0]
against = "pin"

[[timing.port]]
name = ["adc_clamp"]
modes = ["func"]
output_ns = [0.0, 18.5]
against = "pin"

# spi mode 0, each delay counted against the half cycle

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 22.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 22.0]
against = "pin"

# scan pads in shift mode

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]
against = "pin"

# board load on every signal pad, and the board's driver where the constraints name one

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
load_ff = 10000
driver = "sg13g2_buf_4"

# throughput and latency from the workload run of the testbench

[[goal]]
figure = "bench_core_cycles_per_sample"
max = 10.0

[[goal]]
figure = "bench_latency_vid_cycles"
max = 48

# outline fixed at RTL freeze from 54% utilization of the frozen netlist with scan: square die of 2,490 um

[[goal]]
figure = "die_area_um2"
max = 6200100

[[goal]]
figure = "die_square"
value = "die_width_um - die_height_um"
min = 0
max = 0
