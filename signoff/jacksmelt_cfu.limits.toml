# Jacksmelt-CFU, the specification's sign-off limits
kind = "block"
kit = "asap7"

# planned size
cells = 78000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power counted into the static drop
[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x64 = 3.0, fakeram7_64x28 = 1.0 }

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# crossings and asynchronous inputs settle within one core clock
[timing]
max_delay_ns = 0.714

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# issue stage; req_ready returns to it like the squash
[[timing.port]]
name = "req_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.360]

# memory fabric inputs
[[timing.port]]
name = ["fill_*", "miss_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["sres_*", "vres_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["miss_*", "squash_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.360]

# AHB-Lite on hclk
[[timing.port]]
name = "h*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# scan ports in every mode, and every port in shift
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the testbench's FIGURE lines
[[goal]]
figure = "bench_uniform_loads_per_clock"
min = 1.0

[[goal]]
figure = "bench_divergent_clocks_per_line"
max = 1.0

[[goal]]
figure = "bench_max_uniform_hit_clocks"
max = 7

[[goal]]
figure = "bench_max_verdict_clocks"
max = 5

# outline at 56% standard-cell utilization, fixed at RTL freeze: die 313.632 x 126.36 um
[[goal]]
figure = "die_area_um2"
max = 39631
