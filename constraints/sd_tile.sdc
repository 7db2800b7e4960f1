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
# Every clock gate takes scan_en as its test enable, and test_mode drives
# nothing. The implementation flow sets SCAN_CONTROLS_FREE and times both
# at the functional rate.
if {![info exists ::env(SCAN_CONTROLS_FREE)] || !$::env(SCAN_CONTROLS_FREE)} {
  if {$mode eq "func"} {
    # Functional mode: scan shift off and clock gates under enable control.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    # Shift mode: scan_en is left free, so that its turn between the last
    # shift edge and the capture edge is timed at every scan flop and gate.
    set_case_analysis 1 [get_ports test_mode]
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
set input_share  0.7
set output_share 0.8

# Ring inputs carry the hold buffers, so they keep 30% of the period and
# outputs 20%. The 60 ps hold margin between neighbours is split: an
# output holds its value 30 ps past the mean clock edge, and an input may
# change 30 ps before it. At FF the ring input registers are clocked about
# 25 ps after the mean, and the buffers that cover it cost 2.2 times their
# delay at SS, which a 20% input share did not leave.
set_input_delay  {*}$outside -max [expr {$input_share * $period}]  $ring_inputs
set_input_delay  {*}$outside -min -30                              $ring_inputs
set_output_delay {*}$outside -max [expr {$output_share * $period}] $ring_outputs
set_output_delay {*}$outside -min -30                              $ring_outputs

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
# The reset is registered at the pin, so it takes the ring budget. scan_en
# fans out to every scan flop, so it gets 60% of the period inside.
set_input_delay {*}$outside -max [expr {$input_share * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min -30                            [get_ports rst_n]
set_input_delay {*}$outside -max [expr {0.4 * $period}]         [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min -60                            [get_ports {scan_en test_mode}]

# The flow repairs scan_en with 20 ps of hold beyond this budget, because
# its tree loses about 10 ps of hold from global to detailed routing.
if {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE)} {
  set_input_delay {*}$outside -min -80 [get_ports scan_en]
}
