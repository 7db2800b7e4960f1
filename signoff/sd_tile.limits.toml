# ----------------------------------------------------------------------
# sd_tile.limits.toml    Search tile sign-off limits
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# twice the planned 28,000 cells of one tile
cells = 56000

[limits]
# tile share of the 3% static drop, which adds to the top drop
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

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

# outline at RTL freeze: core at 58% utilization, 86.832 x 92.880 um die
[[goal]]
figure = "die_area_um2"
max    = 8065.0
