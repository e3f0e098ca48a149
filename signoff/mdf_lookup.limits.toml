# BonettePass-MDF lookup partition: the specification's targets

kind = "block"
kit  = "asap7"
cells = 40000                       # twice the partition's estimate of 20,000

[limits]
ir_drop_pct = 1.0                   # the partition's share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 0.8      # per macro at one access per cycle
macro_mw.fakeram_256x128 = 2.0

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
