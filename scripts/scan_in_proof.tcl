# ----------------------------------------------------------------------
# scan_in_proof.tcl    Tile function independent of scan_in
# ----------------------------------------------------------------------

set netlist   $::env(PROOF_NETLIST)
set out       $::env(PROOF_OUT)
set timeout   $::env(PROOF_SAT_SECONDS)
set cut_map   [file join [file dirname [info script]] scan_in_cut.v]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library   $flow_home/platforms/asap7/lib/NLDM

proc count {selection} {
  set file $::out/count.txt
  yosys tee -q -o $file select -count {*}$selection
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {(\d+) objects} $text -> number]} {
    error "unreadable count of $selection: $text"
  }
  return $number
}

# ----------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------
# read_liberty without -lib gives every cell its function. Clock gates
# have no function that it reads and are skipped here.
foreach threshold {LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
                 SIMPLE_%_nldm_211120.lib.gz} {
    yosys read_liberty -ignore_miss_func \
      $library/asap7sc7p5t_[string map [list % ${threshold}_SS] $group]
  }
}

# ----------------------------------------------------------------------
# Netlist and cut points
# ----------------------------------------------------------------------
yosys read_verilog $netlist
yosys rename -enumerate -pattern state_% t:\$_DFF_* t:\$_DLATCH_*
yosys chtype -set cut_clock_gate sd_tile/t:ICG*_ASAP7_75t_*
yosys techmap -map $cut_map
yosys hierarchy -check -top sd_tile
yosys flatten
yosys hierarchy -top sd_tile

# Every cell left must be a logic primitive, so nothing is cut or
# blackboxed but the state elements.
set leftover sd_tile/t:*
foreach type {$_AND_ $_OR_ $_NOT_ $_XOR_ $_MUX_ $and $or $not $scopeinfo} {
  append leftover " sd_tile/t:$type %d"
}
yosys select -assert-none {*}$leftover

set states [count {w:*.cut_state}]
set nexts  [count {w:*.cut_next}]
set clocks [count {w:*.cut_clock}]
if {$states == 0 || $states != $nexts || $states != $clocks} {
  error "cut points do not pair up: $states states, $nexts next states, $clocks clocks"
}

yosys expose -input w:*.cut_state
yosys expose w:*.cut_next w:*.cut_clock

# ----------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------
# The second copy reads scan_in_other, and both copies share every other
# input and the current state.
yosys copy sd_tile sd_tile_other
yosys cd sd_tile_other
yosys rename scan_in scan_in_other
yosys add -input scan_in 8
yosys cd ..
yosys cd sd_tile
yosys add -input scan_in_other 8
yosys cd ..

yosys miter -equiv -flatten -make_outputs sd_tile sd_tile_other miter
yosys hierarchy -top miter
yosys opt -fast
yosys check -assert

# ----------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------
# Only scan_en is held. test_mode stays free, so the proof also covers a
# clock gate held open.
yosys tee -q -o $out/sat.log sat -set in_scan_en 0 -prove trigger 0 -show-outputs -timeout $timeout miter

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
set handle [open $out/sat.log]
set report [read $handle]
close $handle

puts [format "compare     %d next states, %d clocks and enables, every output" $nexts $clocks]
if {[string first "SAT proof finished - no model found: SUCCESS!" $report] >= 0} {
  puts "PROVED      no next state, clock or output depends on scan_in with scan_en at 0"
  exit 0
}
if {[string first "SAT proof finished - model found: FAIL!" $report] < 0} {
  puts "UNDECIDED   the solver gave no answer within $timeout s"
  exit 1
}

# The counterexample lists both copies of every compare point.
set values {}
foreach line [split $report \n] {
  if {[regexp {^\s+\\(gold|gate)_(\S+)\s+\S+\s+\S+\s+(\S+)\s*$} $line -> copy name bits]} {
    dict set values $name $copy $bits
  }
}
set differing 0
dict for {name pair} $values {
  if {[dict size $pair] == 2 && [dict get $pair gold] ne [dict get $pair gate]} {
    puts "DIFFERS     $name"
    incr differing
  }
}
puts "FAILED      $differing compare points depend on scan_in"
exit 1
