# ----------------------------------------------------------------------
# sd_top.toml    Detector top sign-off configuration
# ----------------------------------------------------------------------

include  = ["signoff/sd_top.limits.toml", "signoff/sd_top.power.toml"]
design   = "designs/sd_top.json"
patience = 4

[files]
synth = "build/sd_top/results/asap7/sd_top/base/1_2_yosys.v"
odb   = "build/sd_top/results/asap7/sd_top/base/6_final.odb"
gds   = "build/sd_top/results/asap7/sd_top/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sd_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sd_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "sd_tile"
lef  = "build/sd_tile/views/sd_tile.lef"
gds  = "build/sd_tile/results/asap7/sd_tile/base/6_final.gds"
lib  = { slow = "build/sd_tile/views/sd_tile_slow.lib", typical = "build/sd_tile/views/sd_tile_typical.lib", fast = "build/sd_tile/views/sd_tile_fast.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_tile0/scan_in*" = 0, "u_tile4/scan_in*" = 0 }
ports  = ["scan_in*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the stitch feeds u_tile0 and u_tile4 from the strip and the turn column, and in functional mode a tile's scan_in reaches only scan inputs that scan_en low deselects. scan_out is not listed: the RTL gates it with scan_en, so it is compared like any output"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.sync_first"]
modes  = ["func", "shift"]
reason = "the asynchronous reset pin feeds only the two-flop synchronizer, and every partition takes the synchronized reset; shift mode leaves scan_en free, so the crossing is there too"

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain leaves the strip and the turn column through a lockup latch that holds its last bit for the next tile"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# A tenth under release 1.2.1 (55.32 mW), with the tiles at their own
# figure and 2 mW added for each SRAM
[[goal]]
figure = "power_mw"
max    = 49.8
