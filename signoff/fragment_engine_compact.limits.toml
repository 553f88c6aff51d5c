# The compact derivative: the same function (revision 1.4), clocks, budgets and test as
# fragment_engine at 1.125 GHz, in a 3:2 outline of at most 43,000 um2 (15% below 50,776 um2).
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 3.0, fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ahb_clk"
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "pacer_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "mac_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ahb_h*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "test_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_beat_rate_pct"
min = 99.9

[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "bench_mbist_cycles"
max = 39999

# Outline: 3:2 with the long edges east and west, at least 15% below release 1.0's die
[[goal]]
figure = "die_area_um2"
max = 43000
