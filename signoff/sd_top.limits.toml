# ----------------------------------------------------------------------
# sd_top.limits.toml    Detector top sign-off limits
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# twice the planned 16,000 cells of the top logic
cells = 32000

[limits]
# top share of the 3% static drop, which adds to the tile drop
ir_drop_pct = 2.2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram7_128x64 = 2.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# scan shift keeps the functional budgets as shares of its own period
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# one vector every 8 cycles, sustained with every search at the cap
[[goal]]
figure = "bench_vector_interval_cycles"
max    = 8.0

# from a vector's input beat to its decision, without contention
[[goal]]
figure = "bench_latency_cycles"
max    = 150

# outline at RTL freeze: strip at 52% utilization beside eight tiles,
# 434.376 x 197.910 um die (2.19:1)
[[goal]]
figure = "die_area_um2"
max    = 85968.0
