# ----------------------------------------------------------------------
# scan_out_proof.tcl    scan_out low while scan_en is low
# ----------------------------------------------------------------------

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library   $flow_home/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------
foreach threshold {LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
                 SIMPLE_%_nldm_211120.lib.gz} {
    yosys read_liberty -ignore_miss_func \
      $library/asap7sc7p5t_[string map [list % ${threshold}_SS] $group]
  }
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
yosys read_verilog $::env(PROOF_NETLIST)
yosys hierarchy -top sd_top
yosys flatten
yosys select -clear

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------
# The tiles, the SRAMs, the clock gates and every register and latch have
# no SAT model here, so their outputs are free. The ports must then be 0
# for any state and any tile output.
yosys sat -ignore_unknown_cells -set scan_en 0 -prove scan_out 0 -show-ports sd_top
