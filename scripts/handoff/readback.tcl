# ----------------------------------------------------------------------
# readback.tcl    Port timing of the routed top or its views
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set out    $::env(READBACK_OUT)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
if {$::env(READBACK_SOURCE) eq "routed"} {
  read_db   $::env(READBACK_ODB)
  read_spef $::env(READBACK_SPEF)
  set ::clock_tree_built 1
  read_sdc  $::env(READBACK_SDC)
  set reference [lindex [at_mean_arrival clk] end]

  # The views are written from delays without derate, so a run without
  # them shows what the views leave out.
  if {!$::env(READBACK_DERATE)} {
    unset_timing_derate
  }
} else {
  read_liberty -corner $corner $::env(READBACK_LIB)
  read_lef $::env(TECH_LEF)
  read_lef $::env(READBACK_LEF)
  read_verilog $::env(READBACK_WRAPPER)
  link_design sd_top_wrapper

  # Same clock, electrical and mode settings as the project SDC in func
  create_clock -name clk -period 1176 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_clock_uncertainty -setup 35 [get_clocks clk]
  set_clock_uncertainty -hold  10 [get_clocks clk]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_load 5 [all_outputs]

  # The SDC counts the port budgets from the clock arrival at a reference
  # register inside the top. A chip has no such pin, so the budgets are
  # moved by that register's late and early arrival, as the routed session
  # at this corner measured them.
  set stream [open $::env(READBACK_REFERENCE)]
  foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "reference"} {
      set arrival([lindex $line 1]) [lindex $line 2]
    }
  }
  close $stream

  set inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid m_axis_tready scan_en test_mode scan_in[*]}]
  set outputs [all_outputs]
  set_input_delay  -clock clk -max [expr {470 + $arrival(max)}] $inputs
  set_input_delay  -clock clk -min [expr {$arrival(min)}]       $inputs
  set_output_delay -clock clk -max [expr {530 - $arrival(max)}] $outputs
  set_output_delay -clock clk -min [expr {-$arrival(min)}]      $outputs

  # Exceptions of the SDC that reach the ports
  set_false_path -setup -to [get_ports {scan_out[*]}]
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1176
  set_false_path -hold -from [get_ports rst_n]
}

# ----------------------------------------------------------------------
# Worst path of every port
# ----------------------------------------------------------------------
set table [open $out w]

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  set direction [sta::port_direction $port]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check {max min} {
    set ends [sta::find_timing_paths $side $port -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $table "port\t$name\t$direction\t$check\tnone\t"
      continue
    }
    set end [lindex $ends 0]
    set kind [expr {[$end is_path_delay] ? "max_delay" : "check"}]
    puts $table [format "port\t%s\t%s\t%s\t%.3f\t%s" $name $direction $check [expr {[$end slack] * 1e12}] $kind]
  }
}

# ----------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------
# Port delays count from the late arrival at the reference register for
# max and from the early one for min.
proc rising_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return [expr {$found * 1e12}]
}

if {$::env(READBACK_SOURCE) eq "routed"} {
  foreach side {max min} {
    puts $table [format "reference\t%s\t%.3f\t%s" $side [rising_arrival $reference $side] [get_full_name $reference]]
  }
  puts $table [format "mean\t%.3f" [mean_clock_arrival clk]]
}
close $table

sta::redirect_file_begin [file rootname $out].latency
report_clock_latency -include_internal_latency -digits 2
sta::redirect_file_end
