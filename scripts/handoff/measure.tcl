# ----------------------------------------------------------------------
# measure.tcl    Port and clock figures of a routed level or its view
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(CORNERS)
set out    $::env(MEASURE_OUT)
set table  [open $out w]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# Sign-off times with its own copies of some cell libraries (the ASAP7
# clock gates without the condition on their clock arc, which would stop
# the clock in shift mode), so the copies in the build are read in place
# of the platform's.
set copies $::env(MEASURE_LIBERTY_COPIES)
if {![file isdirectory $copies]} {
  puts "ERROR  no sign-off Liberty folder $copies"
  exit 2
}
define_corners $corner
set replaced 0
foreach file $::env([string toupper $corner]_LIB_FILES) {
  set copy $copies[file normalize $file]
  if {[file exists $copy]} {
    set file $copy
    incr replaced
  }
  read_liberty -corner $corner $file
}
if {!$replaced} {
  puts "ERROR  no library of corner $corner has a sign-off copy in $copies"
  exit 2
}

proc row {args} {
  puts $::table [join $args \t]
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Extreme clock arrival at a pin for one transition, less the time of the
# source edge, with the source edge it came from.
proc clock_arrival {pin transition side} {
  set found ""
  set source ""
  set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
      set source $edge
    }
  }
  $paths finish
  return [list $found $source]
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set sdc $::env(MEASURE_SDC)
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
unset -nocomplain ::env(SCAN_CONTROLS_FREE) ::env(SKIP_DRIVING_CELL) ::env(SRAM_HOLD_MARGIN)

if {$::env(MEASURE_SOURCE) eq "routed"} {
  read_db   $::env(MEASURE_ODB)
  read_spef $::env(MEASURE_SPEF)
  set ::clock_tree_built 1
  read_sdc  $sdc
  set_propagated_clock [all_clocks]
} else {
  # Early and late views of one corner, as a chip reads them.
  if {$::env(MEASURE_LIB_EARLY) eq $::env(MEASURE_LIB_LATE)} {
    read_liberty -corner $corner $::env(MEASURE_LIB_LATE)
  } else {
    read_liberty -corner $corner -min $::env(MEASURE_LIB_EARLY)
    read_liberty -corner $corner -max $::env(MEASURE_LIB_LATE)
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(MEASURE_LEF)
  read_verilog $::env(MEASURE_WRAPPER)
  link_design $::env(MEASURE_WRAPPER_TOP)

  # The hand-off SDC is read line by line. A view holds no inner pin, so
  # lines on inner pins or library cells are left out, and the reference
  # register's arrival, as the routed session measured it, is added to
  # each port delay that counts from it.
  set stream [open $::env(MEASURE_REFERENCE)]
  foreach line [split [read $stream] \n] {
    set words [split $line \t]
    if {[lindex $words 0] eq "reference_arrival"} {
      set reference([lindex $words 1],[lindex $words 2]) [lindex $words 3]
    }
  }
  close $stream

  set stream [open $sdc]
  set lines [split [read $stream] \n]
  close $stream
  set applied 0
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {get_pins|get_cells|get_lib_cells|get_nets} [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line ""]]} {
      puts "view session leaves out: $line"
      row skipped $line
      continue
    }
    if {[regexp {^(.*) -reference_pin \[get_pins \{([^\}]*)\}\] -(max|min) (\S+) (.*)$} $line -> head pin side value tail]} {
      if {![info exists reference($pin,$side)]} {
        puts "ERROR  no $side arrival of $pin in $::env(MEASURE_REFERENCE)"
        exit 2
      }
      set line "$head -$side [expr {$value + $reference($pin,$side)}] $tail"
    }
    eval $line
    incr applied
  }
  row applied $applied
  set_propagated_clock [all_clocks]

  # The views carry the sign-off derates, so the instance gets none here.
  unset_timing_derate
}

# ----------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------
# Each figure is a property of the block against the clk pin: the setup
# and hold time at an input (required time at the pin against the capture
# edge) and the clock-to-output delay at an output (arrival at the pin).
# They hold the clock uncertainty but neither the port delays nor the
# budgets' reference. A path from an input port to an output port (in
# shift mode, scan_en through the scan_out gates) holds both port delays,
# so it gives no figure against the clock and is left to sign-off, which
# times it in shift mode. The worst path to or from a register stands in.
proc port_to_port {end direction} {
  if {$direction eq "input"} {
    set pin [$end pin]
  } else {
    set pin [[[$end path] start_path] pin]
  }
  return [$pin is_top_level_port]
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  set direction [sta::port_direction $port]
  foreach side {max min} {
    foreach transition {rise fall} {
      if {$direction eq "input"} {
        set ends [sta::find_timing_paths -${transition}_from $port -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1]
      } else {
        set ends [sta::find_timing_paths -${transition}_to $port -path_delay $side \
                    -group_path_count 1000 -endpoint_path_count 1000]
      }
      set end {}
      foreach candidate $ends {
        if {[port_to_port $candidate $direction]} continue
        if {$end eq {} || [$candidate slack] < [$end slack]} {
          set end $candidate
        }
      }
      if {$end eq {}} {
        row port $name $direction $side $transition none none none
        continue
      }
      set slack [$end slack]
      if {[$end is_path_delay]} {
        row port $name $direction $side $transition [ps $slack] [ps $slack] max_delay
        continue
      }
      if {$direction eq "input"} {
        set start [[[$end path] start_path] arrival]
        set period [[$end target_clk] period]
        set edge [[$end target_clk_edge] time]
        set capture [expr {$side eq "max" ? ($edge > 0 ? $edge : $edge + $period) : ($edge > 0 ? $edge - $period : $edge)}]
        if {$side eq "max"} {
          set figure [expr {$capture - ($start + $slack)}]
        } else {
          set figure [expr {$start - $slack - $capture}]
        }
      } else {
        set figure [$end data_arrival_time]
      }
      row port $name $direction $side $transition [ps $slack] [ps $figure] check
    }
  }
}

# ----------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------
# Routed: every register clock pin (clock gates and macros aside), the
# clock pin of each macro instance, and the clk port. View: the latency
# report, which adds the view's clock tree path.
set clock_port [sta::get_port_pin [get_ports clk]]
foreach side {max min} {
  foreach transition {rise fall} {
    lassign [clock_arrival $clock_port $transition $side] time edge
    row clock_port $transition $side [ps $time]
  }
}

if {$::env(MEASURE_SOURCE) eq "routed"} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set instance [$pin instance]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      continue
    }
    set gate 0
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[sta::pin_direction $other] eq "output" && [sta::is_clock $other]} {
        set gate 1
      }
    }
    $pins finish
    if {!$gate} {
      lappend sinks $pin
    }
  }

  foreach pin $sinks {
    foreach side {max min} {
      foreach transition {rise fall} {
        lassign [clock_arrival $pin $transition $side] time edge
        if {$time eq ""} {
          continue
        }
        if {![info exists extreme($transition,$side)] ||
            ($side eq "max" && $time > $extreme($transition,$side)) ||
            ($side eq "min" && $time < $extreme($transition,$side))} {
          set extreme($transition,$side) $time
          set where($transition,$side) [get_full_name $pin]
        }
      }
    }
  }
  row sinks [llength $sinks]
  foreach key [lsort [array names extreme]] {
    lassign [split $key ,] transition side
    row latency $transition $side [ps $extreme($key)] $where($key)
  }

  foreach block [[ord::get_db_block] getInsts] {
    set master [$block getMaster]
    if {![$master isBlock]} {
      continue
    }
    set instance [sta::find_instance [$block getName]]
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::pin_direction $pin] ne "input" || ![sta::is_clock $pin]} {
        continue
      }
      foreach side {max min} {
        foreach transition {rise fall} {
          lassign [clock_arrival $pin $transition $side] time edge
          if {$time ne ""} {
            row block [$block getName] [$master getName] [get_full_name $pin] $transition $side [ps $time]
          }
        }
      }
    }
    $pins finish
  }
} else {
  with_output_to_variable report {
    report_clock_latency -include_internal_latency -digits 3
  }
  foreach transition {rise fall} {
    if {![regexp "$transition -> $transition\(.*?\)skew" $report -> block] ||
        ![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $block -> early late]} {
      puts "ERROR  no $transition latency in the latency report"
      exit 2
    }
    row latency $transition min $early view
    row latency $transition max $late view
  }
}

# ----------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------
# With the project SDC, the register that its budget helper chose at this
# corner and the arrivals of every register that could stand in for it.
if {$::env(MEASURE_SOURCE) eq "routed"} {
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
      row chosen [lindex [split $key ,] 1]
    }
    foreach pin $sinks {
      lassign [clock_arrival $pin rise max] late edge
      lassign [clock_arrival $pin rise min] early edge
      if {$late ne "" && $early ne ""} {
        row register [get_full_name $pin] [ps $late] [ps $early]
      }
    }
  }
}

row done
close $table
