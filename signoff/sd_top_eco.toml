# ----------------------------------------------------------------------
# sd_top_eco.toml    Detector top with scan output gates
# ----------------------------------------------------------------------

include  = ["signoff/sd_top.limits.toml", "signoff/sd_top.power.toml"]
design   = "designs/sd_top_eco.json"
patience = 4

[files]
synth = "build/sd_top/results/asap7/sd_top/eco_synth/1_2_yosys.v"
odb   = "build/sd_top/results/asap7/sd_top/eco/6_final.odb"
gds   = "build/sd_top/results/asap7/sd_top/eco/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/eco/src/constraints/sd_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["build/eco/src/constraints/sd_top.sdc"]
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
reason = "scan flops are swapped in and stitched by the flow after synthesis; the stitch feeds u_tile0 and u_tile4 from the strip and the turn column, and in functional mode a tile's scan_in reaches only scan inputs that scan_en low deselects"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.sync_first"]
modes  = ["func"]
reason = "the asynchronous reset pin feeds only the two-flop synchronizer, and every partition takes the synchronized reset"

# ----------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain leaves the strip and the turn column through a lockup latch that holds its last bit for the next tile"

# ----------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------
[frozen]
start  = "build/sd_top/results/asap7/sd_top/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["place2355", "place2356", "place2357", "place2358", "place2359", "place2360"]
reason = "the scan output gates are an ECO on the routed top of release 1.1, which keeps its pins, outline, clock tree and every placed cell; the six buffers listed drive no pin in the base, left so by placement repair, and the ECO removes them"

# ----------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------
# One gate for each scan_out port and no cell of the base moved or
# resized. The six buffers that drive nothing are the only cells removed,
# and the fill taken out under the gates is not counted as removed.
[[goal]]
figure = "cells_added"
max    = 16

[[goal]]
figure = "cells_removed"
min    = 6
max    = 6

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The ECO touches 19 routed nets. The router, reading the base's wiring
# back, does not take the tapers at the clock nets' pins and reads 247
# spacing violations of the clock rule there, as it does on the base
# alone. It clears them by rerouting nets around them, so run eco_02
# rerouted 273 nets in all. That run sets the bound.
[[goal]]
figure = "nets_rerouted"
max    = 273

# Release 1.1 had 6 exceptions over 76 endpoints, and the ECO drops the
# false path to the eight scan_out ports.
[[goal]]
figure = "exceptions"
min    = 5
max    = 5

[[goal]]
figure = "excepted_endpoints"
min    = 68
max    = 68
