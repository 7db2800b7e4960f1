# ----------------------------------------------------------------------
# unconstrained_selftest.tcl    Endpoint count of the CI check
# ----------------------------------------------------------------------

set here  [file dirname [info script]]
set asap7 $::env(FLOW_HOME)/platforms/asap7
set out   $::env(ENDPOINTS_OUT)
file mkdir $out

read_lef     $asap7/lef/asap7_tech_1x_201209.lef
read_lef     $asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog $here/two_flops.v
link_design  two_flops
source $here/../../flow/common/unconstrained.tcl

set failures 0
proc expect {name endpoints expected} {
  global failures
  if {$endpoints eq $expected} {
    puts "ok    $name: [llength $endpoints] unconstrained endpoints"
  } else {
    puts "FAIL  $name: counted {$endpoints}, expected {$expected}"
    incr failures
  }
}

# Unclocked flops
# Both data pins and the output port count, the bracketed flop included.
expect unclocked [unconstrained_endpoints $out/unclocked.rpt] \
  [lsort [list {plain_q$_DFF_P_/D} q {u_a/g_bank[1].beat_q[46]$_DFF_P_/D}]]

# Clocked and constrained
create_clock -name clk -period 500 [get_ports clk]
set_input_delay  100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
expect constrained [unconstrained_endpoints $out/constrained.rpt] {}

if {$failures} {
  puts "FAIL  endpoint count self-test"
  exit 1
}
puts "PASS  endpoint count self-test"
