# BonettePass-MDF top level: the specification's targets

kind = "block"
kit  = "asap7"
cells = 28000                       # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail; each partition keeps 1%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Core clock, one entry per mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# West edge: descriptor in, response out
[[timing.port]]
name      = ["desc_*", "resp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# East edge: four copy links out, credits in
[[timing.port]]
name      = ["copy_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Outline at 53% partition utilization and 12 um channels: 343.44 x 228.96 um
[[goal]]
figure = "die_area_um2"
max    = 79000

# Throughput of the sustained workload, in G copies/s
[[goal]]
figure = "bench_copy_rate_gcps"
min    = 4.25

# Cycles from descriptor accepted to first copy on a link, without contention
[[goal]]
figure = "bench_first_copy_cycles"
max    = 18
