# ----------------------------------------------------------------------
# sd_top.sdc    Detector top constraints, func and shift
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

# ----------------------------------------------------------------------
# Derating
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the
# derate of the characterized cells.
set single_view_rams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $single_view_rams
set_timing_derate -late  1.10 -cell_delay $single_view_rams

# The SRAM views are typical only, and the derate above lengthens their
# delay arcs but not their setup and hold checks. The flow sets
# SRAM_HOLD_MARGIN, so that hold repair holds every SRAM input that much
# beyond the 10 ps of the clock's uncertainty. Sign-off leaves it unset.
if {[info exists ::env(SRAM_HOLD_MARGIN)]} {
  set single_view_ram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  set single_view_ram_clocks [get_pins -of_objects $single_view_ram_cells -filter "direction == input && is_clock"]
  set_clock_uncertainty -hold [expr {10 + $::env(SRAM_HOLD_MARGIN)}] $single_view_ram_clocks
}

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------
# Every clock gate takes scan_en as its test enable, and test_mode drives
# nothing. The implementation flow sets SCAN_CONTROLS_FREE so that shift
# paths and the scan_en tree get hold repair.
if {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE)} {
  # Free test controls reach every scan flop and clock gate, from the north
  # edge to the turn column. Shift runs at a tenth of the functional rate,
  # so the flow gives them eight cycles for setup and keeps hold at the
  # launch edge.
  set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold  7 -from [get_ports {scan_en test_mode}]

  # With scan_en free, the half-cycle path from each chain's last lockup
  # latch through its scan_en gate would be timed to scan_out at the
  # functional rate. Sign-off holds scan_en low in func mode, where the
  # gates hold the ports at 0 (the top testbench checks this in every
  # cycle), and times the ports in shift mode.
  if {$mode eq "func"} {
    set_false_path -setup -to [get_ports {scan_out[*]}]
  }
} else {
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_budget  [dict get {func 470 shift 4000} $mode]
set output_budget [dict get {func 530 shift 4500} $mode]

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid}]
set test_inputs    [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs   [get_ports {scan_out[*]}]

# Input stream and output back-pressure
set_input_delay  {*}$outside -max $input_budget  $stream_inputs
set_input_delay  {*}$outside -min 0              $stream_inputs
set_output_delay {*}$outside -max $output_budget $stream_outputs
set_output_delay {*}$outside -min 0              $stream_outputs

# Scan controls and chains
set_input_delay  {*}$outside -max $input_budget  $test_inputs
set_input_delay  {*}$outside -min 0              $test_inputs
set_output_delay {*}$outside -max $output_budget $test_outputs
set_output_delay {*}$outside -min 0              $test_outputs

# scan_in feeds the QR unit's first scan flops, which hang two levels deep
# under clock gates. Routing moved their clock 32 ps later against the port
# reference, so the flow repairs these inputs with 40 ps of extra hold.
if {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE)} {
  set_input_delay {*}$outside -min -40 [get_ports {scan_in[*]}]
}

# ----------------------------------------------------------------------
# Scan chains through the tiles
# ----------------------------------------------------------------------
# A tile view times its scan_in pins in every mode. In functional mode
# scan_en holds every scan flop on its D input, so nothing that reaches a
# tile's scan_in is captured, and setup to those pins is not checked.
# Their hold check stays. In make signoff, scripts/scan_in_proof.sh
# proves on the routed tile netlist that with scan_en at 0 no next state,
# register clock or tile output depends on scan_in. The testbenches also
# drive random data into scan_in in every run.
if {$mode eq "func"} {
  set_false_path -setup -to [get_pins {u_tile*/scan_in[*]}]
}

# Each chain leaves u_tile7 through a lockup latch that opens at the
# falling edge, and reaches its port through a gate that scan_en enables.
# In functional mode the case analysis on scan_en holds every scan_out
# port low, so the ports need no exception. Shift mode times them for
# setup and hold.

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------
# rst_n is asynchronous at the pin and feeds only the first stage of the
# two-flop synchronizer. It is bounded to one functional period in both
# modes, so the first stage stays near the pin, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1176
set_false_path -hold -from [get_ports rst_n]
