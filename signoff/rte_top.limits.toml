# Niobrara-RTE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the estimate of 16,000 for the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "hclk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.080]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pe_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "an_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# minimum-size line rate of 400 Gb/s: 84-byte packets at 800 MHz
[[goal]]
figure = "bench_spread_desc_per_kcycle"
min = 744

[[goal]]
figure = "bench_single_desc_per_kcycle"
min = 500

# outline at RTL freeze: slice array, channels, band and keep-out
[[goal]]
figure = "die_area_um2"
max = 125060
