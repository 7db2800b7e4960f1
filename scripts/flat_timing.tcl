# ----------------------------------------------------------------------
# flat_timing.tcl    Neighbour paths across the flat detector
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

# ----------------------------------------------------------------------
# Partitions and groups
# ----------------------------------------------------------------------
# The turn registers and the lockup latches in front of u_tile4 belong to
# the turn, every other top cell to the strip, and a port to neither.
proc partition {pin} {
  set name [get_full_name $pin]
  if {[regexp {^u_(tile[0-7])/} $name -> tile]} {
    return $tile
  }
  if {[string match u_turn/* $name] || [string match scan_lockup_turn_* $name]} {
    return turn
  }
  if {[string first / $name] < 0} {
    return port
  }
  return strip
}

# The forward ring starts at the dispatcher and ends in u_tile7, whose
# forward outputs are unused. The return ring starts in u_tile0, whose
# return inputs are tied off, and ends in the collector.
set orders {
  fwd  {strip tile0 tile1 tile2 tile3 turn tile4 tile5 tile6 tile7}
  ret  {tile0 tile1 tile2 tile3 turn tile4 tile5 tile6 tile7 strip}
  scan {strip tile0 tile1 tile2 tile3 turn tile4 tile5 tile6 tile7 port}
}

# In func mode the SDC drops setup into u_tile*/scan_in and to scan_out,
# but it names the tile pins as endpoints, which they are not in the flat
# netlist. The same exception is set here through them, and those groups
# are left out.
if {$mode eq "func"} {
  set_false_path -setup -through [get_pins {u_tile*/scan_in[*]}]
}

# With FLAT_SCAN_OUT set to held, each scan_out port has a gate that
# scan_en closes, so in func mode every port must be a constant 0 and the
# hop to the ports has no path.
set scan_out_held [expr {[setting FLAT_SCAN_OUT timed] eq "held"}]
set held_ports 0
set scan_ports 0
if {$scan_out_held && $mode eq "func"} {
  set pins [[sta::top_instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![string match {scan_out\[*\]} [get_full_name $pin]]} continue
    incr scan_ports
    if {[sta::pin_sim_logic_value $pin] eq "0"} {
      incr held_ports
    }
  }
  $pins finish
}

set expected {}
foreach check {setup hold} {
  set groups {}
  dict for {bus order} $orders {
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
      if {$bus eq "scan" && $check eq "setup" && $mode eq "func" && $to in {tile0 tile1 tile2 tile3 tile4 tile5 tile6 tile7 port}} continue
      if {$bus eq "scan" && $scan_out_held && $mode eq "func" && $to eq "port"} continue
      lappend groups "$bus $from>$to"
    }
  }
  foreach tile $tiles {
    lappend groups "reset strip>[string range $tile 2 end]"
  }
  lappend groups "worst all" "worst tile" "stream inputs"
  if {$mode eq "shift"} {
    lappend groups "scan_en port>all"
  }
  if {$check eq "hold"} {
    lappend groups "sram inputs"
  }
  dict set expected $check $groups
}

# ----------------------------------------------------------------------
# Neighbour paths
# ----------------------------------------------------------------------
# Every path through a set of tile pins is filed under the partitions of
# its two ends, so a wiring fault shows as a pair that is not expected.
set crossings {
  fwd   {u_tile*/fwd_in[*] u_tile3/fwd_out[*]}
  ret   {u_tile*/ret_in[*] u_tile3/ret_out[*] u_tile7/ret_out[*]}
  scan  {u_tile*/scan_in[*] u_tile3/scan_out[*] u_tile7/scan_out[*]}
  reset {u_tile*/rst_n}
}

set results   {}
set endpoints {}

proc keep {check key end} {
  upvar results results endpoints endpoints
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} return
  set endpoint [get_full_name [get_property $end endpoint]]
  dict lappend endpoints "$check $key" $endpoint
  if {![dict exists $results $check $key] || $slack < [lindex [dict get $results $check $key] 0]} {
    dict set results $check $key [list $slack $endpoint]
  }
}

foreach check {setup hold} {
  set delay [dict get {setup max hold min} $check]
  dict for {bus patterns} $crossings {
    set ends [find_timing_paths -path_delay $delay -through [get_pins $patterns] \
                -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      keep $check "$bus [partition [get_property $end startpoint]]>[partition [get_property $end endpoint]]" $end
    }
  }
}

# ----------------------------------------------------------------------
# Worst paths overall and inside a tile
# ----------------------------------------------------------------------
# A tile path is timed here with its neighbours' loads and the top's
# clock, so it can be a few picoseconds worse than in the tile alone.
foreach check {setup hold} {
  set delay [dict get {setup max hold min} $check]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    keep $check "worst all" $end
  }
  foreach tile $tiles {
    set cells [get_cells $tile/*]
    foreach end [find_timing_paths -path_delay $delay -from $cells -to $cells -group_path_count 1] {
      keep $check "worst tile" $end
    }
  }
}

# ----------------------------------------------------------------------
# Stream inputs
# ----------------------------------------------------------------------
# The port budgets count from the register that sign-off picks, so these
# figures must equal the top's own sign-off at the stream ports.
set stream_ports [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid m_axis_tready}]
foreach check {setup hold} {
  set delay [dict get {setup max hold min} $check]
  foreach end [find_timing_paths -path_delay $delay -from $stream_ports -group_path_count 1] {
    keep $check "stream inputs" $end
  }
}

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------
# Shift mode leaves scan_en free, so its change between the last shift edge
# and the capture edge is timed to every scan flop and clock gate, in the
# tiles too.
if {$mode eq "shift"} {
  foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $delay -from [get_ports scan_en] \
                -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      keep $check "scan_en port>all" $end
    }
    puts [format "scan_en %s %s %s: %d endpoints timed" $corner $mode $check [llength $ends]]
  }
}

# ----------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------
# The SRAMs have a typical view alone, whose hold checks carry no derate,
# so every SRAM input must hold 15 ps beyond its check at FF.
set sram_hold_floor [dict get {slow 0 fast 15} $corner]
set sram_cells  [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && !is_clock"]
if {[llength $sram_cells] != 4 || ![llength $sram_inputs]} {
  input_error "expected four SRAMs with inputs, found [llength $sram_cells]"
}
set sram_ends [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 1000000 -endpoint_path_count 1]
set sram_short 0
foreach end $sram_ends {
  keep hold "sram inputs" $end
  if {[get_property $end slack] < $sram_hold_floor} {
    incr sram_short
  }
}
puts [format "sram inputs %s %s: %d pins timed, %d under %d ps of hold" \
        $corner $mode [llength $sram_ends] $sram_short $sram_hold_floor]

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
# Each scan hop must be timed on all eight chains. A chain whose first
# register gets no clock in a mode would drop out of its group unseen.
set misses 0
set row "%-5s %-6s %-5s %-6s %-5s %-13s %10s  %s"
puts [format $row status corner mode check bus pair slack_ps endpoint]

foreach check {setup hold} {
  foreach key [dict get $expected $check] {
    lassign $key bus pair
    if {![dict exists $results $check $key]} {
      puts [format $row NONE $corner $mode $check $bus $pair - "no path found"]
      incr misses
      continue
    }
    lassign [dict get $results $check $key] slack endpoint
    set chains [llength [lsort -unique [dict get $endpoints "$check $key"]]]
    if {$slack < 0 || ($bus eq "sram" && $slack < $sram_hold_floor)} {
      set status MISS
    } elseif {$bus eq "scan" && $chains != 8} {
      set status PART
      set endpoint "$chains of 8 chains timed, worst at $endpoint"
    } else {
      set status ok
    }
    if {$status ne "ok"} {
      incr misses
    }
    puts [format $row $status $corner $mode $check $bus $pair [format %.1f $slack] $endpoint]
  }

  # Pairs outside the ring order point at a wiring or constraint fault.
  dict for {key value} [dict get $results $check] {
    if {$key in [dict get $expected $check]} continue
    lassign $key bus pair
    lassign $value slack endpoint
    puts [format $row ODD $corner $mode $check $bus $pair [format %.1f $slack] $endpoint]
    incr misses
  }
}

if {$scan_out_held && $mode eq "func"} {
  set status [expr {$scan_ports == 8 && $held_ports == 8 ? "ok" : "MISS"}]
  if {$status ne "ok"} {
    incr misses
  }
  puts [format $row $status $corner $mode held scan port - "$held_ports of $scan_ports scan_out ports at constant 0"]
}

puts [format "flat timing %s %s: %d groups failed, %d s" $corner $mode $misses [expr {[clock seconds] - $started}]]
exit [expr {$misses ? 1 : 0}]
