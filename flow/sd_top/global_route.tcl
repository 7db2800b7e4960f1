# ----------------------------------------------------------------------
# global_route.tcl    Tile pin repeaters and clock wiring rule
# ----------------------------------------------------------------------

set top_flow [file dirname [file normalize [info script]]]
source $top_flow/tile_pin_drivers.tcl
source $top_flow/../common/clock_rule.tcl
