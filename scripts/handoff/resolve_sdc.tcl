# ----------------------------------------------------------------------
# resolve_sdc.tcl    Stand-alone hand-off SDC of one mode
# ----------------------------------------------------------------------

# The project SDC is evaluated in a child interpreter where every SDC
# command writes itself out with its arguments resolved. Object queries
# stay as queries, and at_mean_arrival gives the reference register that
# views.py chose for this mode, with the margins that keep each port delay
# on the pessimistic side of sign-off at both corners.

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh resolve_sdc.tcl SDC MODE REFERENCES OUT"
  exit 2
}
lassign $argv source_sdc mode reference_file out

set reference ""
set stream [open $reference_file]
foreach line [split [read $stream] \n] {
  set words [split $line \t]
  switch -- [lindex $words 0] {
    reference {
      set reference [lindex $words 1]
    }
    margin {
      set margin([lindex $words 1],[lindex $words 2]) [lindex $words 3]
    }
  }
}
close $stream
if {$reference eq "" || [array size margin] != 4} {
  puts stderr "FAIL  $reference_file does not name a reference register and four margins"
  exit 1
}

set stream [open $source_sdc]
set source_lines [split [read $stream] \n]
close $stream

# ----------------------------------------------------------------------
# Comments of the project SDC
# ----------------------------------------------------------------------
# A ruled title is carried once, ahead of the first command below it, and
# the file's own banner is left out. The comment block right above a
# command, or above the if that holds it, is carried with the command.
set banners {}
for {set index 1} {$index < [llength $source_lines] - 1} {incr index} {
  set above [lindex $source_lines [expr {$index - 1}]]
  set below [lindex $source_lines [expr {$index + 1}]]
  if {[regexp {^# -{10,}$} $above] && [regexp {^# -{10,}$} $below] && [regexp {^# \S} [lindex $source_lines $index]]} {
    if {$index > 1} {
      lappend banners [expr {$index + 1}] [lindex $source_lines $index]
    }
  }
}

proc comment_block {line} {
  global source_lines
  set index [expr {$line - 2}]
  while {$index >= 0 && [regexp {^\s*(if |\} else|\} elseif )} [lindex $source_lines $index]]} {
    incr index -1
  }
  set block {}
  while {$index >= 0 && [regexp {^\s*#(.*)$} [lindex $source_lines $index] -> text]} {
    if {[regexp {^ -{10,}$} $text]} {
      break
    }
    set block [linsert $block 0 "#$text"]
    incr index -1
  }
  return [list [expr {$index + 1}] $block]
}

# ----------------------------------------------------------------------
# Sandbox
# ----------------------------------------------------------------------
set sandbox [interp create]
foreach name [array names env] {
  if {[string match SIGNOFF_* $name] || $name in {SCAN_CONTROLS_FREE SKIP_DRIVING_CELL SRAM_HOLD_MARGIN}} {
    unset env($name)
  }
}
$sandbox eval [list set SIGNOFF_MODE $mode]

set written  {}
set emitted  {}
set shown    {}
set commands 0

proc word {value} {
  if {[string match {\[*\]} $value]} {
    return $value
  }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    return [format %.10g $value]
  }
  if {$value eq "" || [regexp {[\s\[\]\$\{\}\"\\;]} $value]} {
    return "{$value}"
  }
  return $value
}

proc emit {line command args} {
  global banners written emitted shown commands reference margin
  set at [lsearch -exact $args @reference@]
  if {$at >= 0} {
    set direction [dict get {set_input_delay input set_output_delay output} $command]
    set sides {}
    foreach side {max min} {
      set flag [lsearch -exact $args -$side]
      if {$flag >= 0} {
        lappend sides $side
      }
    }
    if {[llength $sides] != 1} {
      error "$command counts from the mean arrival without exactly one of -max and -min"
    }
    set side [lindex $sides 0]
    set flag [expr {[lsearch -exact $args -$side] + 1}]
    set shift [expr {$side eq "max" ? $margin($direction,$side) : -$margin($direction,$side)}]
    lset args $flag [expr {[lindex $args $flag] + $shift}]
    lset args $at "\[get_pins {$reference}\]"
  }
  foreach {title text} $banners {
    if {$title < $line && $title ni $shown} {
      lappend shown $title
      lappend written "" "# [string repeat - 70]" $text "# [string repeat - 70]"
    }
  }
  global pending
  if {[llength $pending]} {
    lappend written "" {*}$pending
    set pending {}
  } else {
    lassign [comment_block $line] start block
    if {[llength $block] && $start ni $emitted} {
      lappend emitted $start
      lappend written "" {*}$block
    }
  }
  lappend written [join [concat $command [lmap value $args { word $value }]] " "]
  incr commands
}

# A note of the resolver goes with the next command.
set pending {}

proc note {text} {
  global pending
  set line "#"
  foreach word $text {
    if {[string length "$line $word"] > 72} {
      lappend pending $line
      set line "#"
    }
    append line " $word"
  }
  lappend pending $line
}

proc refuse {text} {
  error $text
}

$sandbox alias emit_command emit
$sandbox alias refuse refuse
$sandbox alias note note
$sandbox eval [list set source_sdc [file normalize $source_sdc]]
$sandbox eval {
  proc source_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $::source_sdc} {
        return [dict get $frame line]
      }
    }
    refuse "a command has no line in $::source_sdc"
  }
}

$sandbox eval {
  proc query_text {query arguments} {
    set words [lmap value $arguments { expr {[regexp {[\s\[\]$]} $value] ? "{$value}" : $value} }]
    return "\[[join [concat $query $words] " "]\]"
  }
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  $sandbox eval [list proc $query args "query_text $query \$args"]
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_clock_groups set_clock_sense set_timing_derate set_case_analysis
                 set_load set_driving_cell set_input_transition set_input_delay set_output_delay
                 set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
                 set_max_transition set_max_capacitance set_max_fanout group_path set_max_time_borrow} {
  $sandbox eval [list proc $command args "emit_command \[source_line\] $command {*}\$args"]
}

# The budget helper resolves to named registers, so the hand-off SDC
# needs neither the helper nor a timing session to read.
$sandbox eval {
  rename source real_source
  proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
      refuse "the SDC sources $path, which the hand-off cannot carry"
    }
    proc at_mean_arrival {clock} {
      note "The netlist holds its clock tree, so the clock is propagated, as the budget helper of the project SDC sets it once the tree is built."
      set_propagated_clock [get_clocks $clock]
      return [list -clock $clock -reference_pin @reference@]
    }
    proc mean_clock_arrival args {
      refuse "mean_clock_arrival gives a number of one corner, which a hand-off SDC cannot hold"
    }
  }
  proc unknown args {
    refuse "the SDC calls [lindex $args 0], which the resolver does not know"
  }
}

if {[catch {$sandbox eval [list real_source $source_sdc]} message]} {
  puts stderr "FAIL  $source_sdc in mode $mode: $message"
  exit 1
}
if {!$commands} {
  puts stderr "FAIL  $source_sdc gave no SDC command in mode $mode"
  exit 1
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------
set name [file tail $out]
set stream [open $out w]
puts $stream "# [string repeat - 70]"
puts $stream "# $name    [file rootname [file tail $source_sdc]] constraints, mode $mode, resolved"
puts $stream "# [string repeat - 70]"
puts $stream "# Generated by scripts/handoff/resolve_sdc.tcl from [file tail [file dirname $source_sdc]]/[file tail $source_sdc]"
puts $stream "# with mode $mode. Times in ps, loads in fF."
puts $stream "#"
puts $stream "# Port delays count from the clock pin of $reference,"
puts $stream "# the register nearest to sign-off's reference registers at SS and FF. Each delay is moved by"
puts $stream "# the largest difference between them on its optimistic side: input -max +$margin(input,max),"
puts $stream "# input -min -$margin(input,min), output -max +$margin(output,max), output -min -$margin(output,min)."
puts $stream [join $written \n]
close $stream
puts "wrote $out: $commands commands"
