# ----------------------------------------------------------------------
# post_cts.tcl    Top trunk on the strip tree, then port budgets and repair
# ----------------------------------------------------------------------

set top_flow [file dirname [file normalize [info script]]]
source $top_flow/clock_trunk.tcl
detailed_placement
source $top_flow/../common/post_cts.tcl
