# Eleuthera-BCE four-lag derivative sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # twice the planned 33,000 placed cells at four lags

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip top

# Clocks, function mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 16.6667
uncertainty_ns = [0.05, 0.5]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_axi"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Sample input, west edge
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.6]
against = "mean"

# Record stream, north edge
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
against = "mean"

# AXI4-Lite and interrupt, north edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.2]
output_ns = [0.0, 9.2]
against = "mean"

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.2]
against = "mean"

# Scan ports in function mode, where their paths stay timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"
optional = true

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

# Drivers and loads at the boundary
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput, one sample every cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Outline fixed from the derivative's first placement: 1,839.36 x 1,542.24 um,
# so that the cells, spares in, take 52% of the area that the six SRAMs and
# their halos leave
[[goal]]
figure = "die_area_um2"
max = 2836740.0
