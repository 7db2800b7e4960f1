# ----------------------------------------------------------------------
# write_views.tcl    Liberty and LEF of a placed block
# ----------------------------------------------------------------------

# The project SDC is read instead of the flow's copy, which keeps the
# driving cell that SKIP_DRIVING_CELL leaves out here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# A view of a database with a clock tree carries the tree's latency.
if {[regexp {^[4-6]_} $::env(VIEW_SOURCE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)

# A routed block is timed with its extracted parasitics.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
