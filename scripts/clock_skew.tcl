# ----------------------------------------------------------------------
# clock_skew.tcl    Clock insertion delay and skew over nine partitions
# ----------------------------------------------------------------------

set ::env(FLAT_MODE) func
source [file join [file dirname [info script]] flat_load.tcl]

set insertion_limit 600.0
set skew_limit      100.0

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------
# all_registers returns the clock pins of flops, latches and SRAM macros
# and leaves clock gates out. Arrivals are read from the timer directly,
# because report_clock_skew can read far wider than the spread of the
# arrivals. Each is the late arrival of the rising clock edge, derate
# included.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "ERROR  no clock arrival at $name"
    exit 2
  }
  if {![regexp {^u_(tile[0-7])/} $name -> part]} {
    set part top
  }
  dict lappend arrivals $part [list $arrival $name]
}

foreach part {top tile0 tile1 tile2 tile3 tile4 tile5 tile6 tile7} {
  if {![dict exists $arrivals $part]} {
    puts "ERROR  no clock sinks in $part"
    exit 2
  }
}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
set earliest {}
set latest   {}
puts [format "%-6s %-6s %6s %8s %8s %8s" corner part sinks min_ps mean_ps max_ps]
dict for {part list} $arrivals {
  set sorted [lsort -real -index 0 $list]
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  puts [format "%-6s %-6s %6d %8.1f %8.1f %8.1f" $corner $part [llength $sorted] \
          [lindex $low 0] [expr {$sum / [llength $sorted]}] [lindex $high 0]]
  if {$earliest eq "" || [lindex $low 0] < [lindex $earliest 0]} {
    set earliest $low
  }
  if {$latest eq "" || [lindex $high 0] > [lindex $latest 0]} {
    set latest $high
  }
}

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------
set insertion [lindex $latest 0]
set skew      [expr {$insertion - [lindex $earliest 0]}]
set misses    0

foreach {item value limit where} [list \
    insertion $insertion $insertion_limit "latest [lindex $latest 1]" \
    skew      $skew      $skew_limit      "earliest [lindex $earliest 1]"] {
  if {$value > $limit} {
    set status MISS
    incr misses
  } else {
    set status ok
  }
  puts [format "%-5s %-6s %-9s %8.1f ps  limit %5.0f  %s" $status $corner $item $value $limit $where]
}

puts [format "clock skew %s: %d limits missed, %d s" $corner $misses [expr {[clock seconds] - $started}]]
exit [expr {$misses ? 1 : 0}]
