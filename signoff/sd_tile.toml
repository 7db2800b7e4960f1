# ----------------------------------------------------------------------
# sd_tile.toml    Search tile sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/sd_tile.limits.toml"
design  = "designs/sd_tile.json"

[files]
synth = "build/sd_tile/results/asap7/sd_tile/base/1_2_yosys.v"
odb   = "build/sd_tile/results/asap7/sd_tile/base/6_final.odb"
gds   = "build/sd_tile/results/asap7/sd_tile/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sd_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sd_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# Ring pins are registered at both edges. Inputs keep 30% of the period in
# the tile, for their hold buffers, and outputs 20%. The 60 ps hold margin
# between neighbours is split, 30 ps held by each output and 30 ps allowed
# at each input, so no input may assume more than 30 ps of hold. The scan
# and test inputs keep 60 ps in the SDC.
# scan_en and test_mode fan out widely and get 60% inside. The scan pins
# follow the lockup latch at the falling edge.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.030, 0.4704]
output_ns = [0.0, 0.3528]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [-0.060, 0.7056]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "fwd_*"
modes     = ["func"]
input_ns  = [-0.030, 0.8232]
output_ns = [-0.030, 0.9408]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "ret_*"
modes     = ["func"]
input_ns  = [-0.030, 0.8232]
output_ns = [-0.030, 0.9408]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.030, 0.8232]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [-0.3, 40.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name       = "scan_in*"
modes      = ["shift"]
input_pct  = [-0.6, 60.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name       = "fwd_*"
modes      = ["shift"]
input_pct  = [-0.3, 70.0]
output_pct = [-0.3, 80.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name       = "ret_*"
modes      = ["shift"]
input_pct  = [-0.3, 70.0]
output_pct = [-0.3, 80.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name       = "rst_n"
modes      = ["shift"]
input_pct  = [-0.3, 70.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------
# Four vectors in a tile
# ----------------------------------------------------------------------
# Two more vectors than the dispatcher's credits allow wait in the slot
# queue. The run is outside the ring protocol, so it counts only outside a
# release.
[[extra_bench]]
top      = "sd_tile_tb"
files    = ["tb/sd_tile_tb.sv"]
plusargs = ["+test=pass +depth=4"]

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that holds its last bit for the next partition"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "every clock gate takes scan_en as its test enable, so test_mode drives no logic; the pin stays in the tile's interface"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# A tenth under release 1.2.1 (4.248 mW), at TT from the tile's own
# workload run
[[goal]]
figure = "power_mw"
max    = 3.82
