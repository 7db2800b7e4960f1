# ----------------------------------------------------------------------
# post_cts.tcl    Port budgets on the built tree, then repair
# ----------------------------------------------------------------------

# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# While the RTL still misses setup by far, SKIP_SETUP_REPAIR = 1 repairs
# hold only, because setup repair then runs for long and gains nothing.
if {[env_var_equals SKIP_SETUP_REPAIR 1]} {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
