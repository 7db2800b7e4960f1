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
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------
# Macros of the top, seen by the bench
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]
