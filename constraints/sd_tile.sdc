# ----------------------------------------------------------------------
# sd_tile.sdc    Search tile constraints, func and shift
# ----------------------------------------------------------------------

if {[info exists SIGNOFF_MODE]} {
  set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------
set period [dict get {func 1176 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation, 5% both ways
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------
# The implementation flow sets SCAN_CONTROLS_FREE, so that shift paths get
# hold repair and gated registers stay timed. OpenSTA passes no edge
# through a clock gate whose test enable is held at 1.
if {![info exists ::env(SCAN_CONTROLS_FREE)] || !$::env(SCAN_CONTROLS_FREE)} {
  if {$mode eq "func"} {
    # Functional mode: scan shift off and clock gates under enable control.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    # Shift mode: every scan flop takes its chain input and every clock
    # gate is held open by its test enable.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
  }
}

# ----------------------------------------------------------------------
# Boundary electrical
# ----------------------------------------------------------------------
set_load 5 [all_outputs]

# Boundary views are written without a driver, because write_timing_model
# would fold the clock driver into every arc of the view.
if {![info exists ::env(SKIP_DRIVING_CELL)] || !$::env(SKIP_DRIVING_CELL)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ----------------------------------------------------------------------
# Ring interfaces
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set ring_inputs  [get_ports {fwd_in[*] ret_in[*]}]
set ring_outputs [get_ports {fwd_out[*] ret_out[*]}]
set ring_share   0.8

# A ring input may change 60 ps before the mean clock edge, so every tile
# carries the hold margin for neighbour skew and on-chip variation.
set_input_delay  {*}$outside -max [expr {$ring_share * $period}] $ring_inputs
set_input_delay  {*}$outside -min -60                            $ring_inputs
set_output_delay {*}$outside -max [expr {$ring_share * $period}] $ring_outputs
set_output_delay {*}$outside -min 0                              $ring_outputs

# ----------------------------------------------------------------------
# Scan chain interface
# ----------------------------------------------------------------------
# Each chain leaves through a lockup latch that opens at the falling edge,
# so scan_out is late by half a period and scan_in arrives that late from
# the neighbour. The outside gets 30% after scan_out and the inside 40%
# after scan_in.
set_input_delay  {*}$outside -max [expr {0.6 * $period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min -60                    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.3 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0                      [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Reset and test control inputs
# ----------------------------------------------------------------------
# The reset is registered at the pin, so it takes the ring share. scan_en
# fans out to every scan flop, so it gets 60% of the period inside.
set_input_delay {*}$outside -max [expr {$ring_share * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min -60                            [get_ports rst_n]
set_input_delay {*}$outside -max [expr {0.4 * $period}]         [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min -60                            [get_ports {scan_en test_mode}]
