# Lane partition of the acceleration-search engine, placed four times in accel_top.
kind = "block"
kit = "asap7"
cells = 48000                  # twice the estimate of 24,000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5

[[goal]]
figure = "die_area_um2"        # outline frozen at RTL freeze: 89.856 x 174.960 um at 54% utilization
max = 15721.3
