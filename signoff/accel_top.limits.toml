# Assembled acceleration-search engine: top level with four lane and one summing partition.
kind = "block"
kit = "asap7"
cells = 20000                  # twice the top's own estimate of 10,000

[timing]
max_delay_ns = 1.0             # crossings between hclk and clk, and the asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.2

[[goal]]
figure = "bench_pass_cycles"   # four trials per about 5,000 cycles
max = 5250

[[goal]]
figure = "die_area_um2"        # bounding box of the L frozen at RTL freeze: 400.896 x 423.360 um
max = 169723.4
