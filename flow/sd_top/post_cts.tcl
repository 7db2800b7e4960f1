# ----------------------------------------------------------------------
# post_cts.tcl    Top trunk, strip balance, port budgets and repair
# ----------------------------------------------------------------------

set top_flow [file dirname [file normalize [info script]]]
source $top_flow/clock_trunk.tcl
detailed_placement
source $top_flow/clock_balance.tcl
source $top_flow/../common/post_cts.tcl
