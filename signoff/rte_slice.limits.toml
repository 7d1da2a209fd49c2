# Niobrara-RTE slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the estimate of 24,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# outline at RTL freeze: 54% routed utilization
[[goal]]
figure = "die_area_um2"
max = 21700
