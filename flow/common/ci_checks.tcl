# ----------------------------------------------------------------------
# ci_checks.tcl    Constraint, macro and supply checks for CI
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_SOURCE).odb

# The SDC is read afresh, as sign-off reads it, so that ci_flow.sh sees
# every name that matches nothing.
puts "== reading constraints"
read_sdc $::env(TIMING_SDC)
puts "== constraints read"

set block  [ord::get_db_block]
set mode   $::env(SIGNOFF_MODE)
set misses 0

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------
# Both modes are judged alike. Endpoints are resolved through the timer's
# pins, because the database holds bracketed instance names escaped.
source [file join [file dirname [info script]] unconstrained.tcl]
set report_file $::env(REPORTS_DIR)/ci_unconstrained_$mode.rpt
if {[catch {unconstrained_endpoints $report_file} endpoints]} {
  puts "MISS  $mode: unconstrained endpoints not resolved: $endpoints"
  incr misses
} elseif {[llength $endpoints] == 0} {
  puts "ok    $mode: no unconstrained endpoint"
} else {
  set report [open $report_file a]
  puts $report "\nCounted endpoints ([llength $endpoints])"
  puts $report [join $endpoints "\n"]
  close $report
  puts "MISS  $mode: [llength $endpoints] unconstrained endpoints, see $report_file"
  foreach endpoint [lrange $endpoints 0 19] {
    puts "      endpoint $endpoint"
  }
  incr misses
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
set die  [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set box  [$macro getBBox]
  set name [$macro getName]
  if {![$macro isFixed]} {
    puts "MISS  $mode: macro $name is not fixed"
    incr misses
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "MISS  $mode: macro $name lies outside the die"
    incr misses
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "MISS  $mode: macro $name is off the manufacturing grid"
    incr misses
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "MISS  $mode: macros $name and [$other getName] overlap"
      incr misses
    }
  }
}
puts "ok    $mode: [llength $macros] macros checked"

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  puts "MISS  $mode: $floating supply pins without a net"
  incr misses
} else {
  puts "ok    $mode: every supply pin on a net"
}

# Cells are not legalized after global placement, so only the grid itself
# is traced here and the cells count by their supply nets above.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    puts "MISS  $mode: power grid of [$net getName]: $message"
    incr misses
  } else {
    puts "ok    $mode: power grid of [$net getName]"
  }
}

if {$misses} {
  utl::error FLW 921 "$misses CI checks missed"
}
