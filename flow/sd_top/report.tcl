# ----------------------------------------------------------------------
# report.tcl    Floorplan, cell and timing figures of the top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um  {value} { format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}] }
proc um2 {value} { format %.1f [expr {$value / pow([[ord::get_db_block] getDefUnits], 2)}] }

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
set die_width  [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
puts "die            [um $die_width] x [um $die_height] um, [um2 [expr {$die_width * $die_height}]] um2,\
aspect [format %.2f [expr {double($die_width) / $die_height}]]"

foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [$inst getName] $inst
  }]] {
  lassign $inst name handle
  set box [$handle getBBox]
  puts [format "macro          %-28s %-6s %9s %9s  %s x %s" $name [$handle getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box getDX]] [um [$box getDY]]]
}

# ----------------------------------------------------------------------
# Cells by module
# ----------------------------------------------------------------------
# Physical cells (taps, fill) are counted apart. Cells at the top level of
# the hierarchy, flow buffers included, count as sd_top.
set physical {TAPCELL* FILLER* DECAP*}
set counts {}
set areas  {}
set slvt   0
set logic  0
set tap_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set name [$master getName]
  if {[lsearch -glob $physical $name] >= 0} {
    incr tap_area $area
    continue
  }
  set path [split [$inst getName] /]
  set module [expr {[llength $path] > 1 ? [lindex $path 0] : "sd_top"}]
  dict incr counts $module
  dict incr areas $module $area
  incr cell_area $area
  incr logic
  if {[string match *_SL $name]} {
    incr slvt
  }
}
foreach module [lsort [dict keys $counts]] {
  puts [format "cells          %-24s %7d %10s um2" $module [dict get $counts $module] \
    [um2 [dict get $areas $module]]]
}
puts [format "cells          %-24s %7d %10s um2" total $logic [um2 $cell_area]]
puts "slvt share     [format %.1f [expr {100.0 * $slvt / $logic}]] % of logic cells"

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
# The strip runs from the west core edge to the first tile column over
# the whole core height. Its utilization counts the top's own cells and
# SRAMs against it, and the channels are sized by function.
set ram_area  0
set tile_area 0
set strip_east [$core xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master getName] eq "sd_tile"} {
    incr tile_area $area
    set strip_east [expr {min($strip_east, [[$inst getBBox] xMin])}]
  } else {
    incr ram_area $area
  }
}
set strip_area [expr {($strip_east - [$core xMin]) * [$core dy]}]
set core_area  [expr {[$core dx] * [$core dy]}]
puts "strip core     [um [expr {$strip_east - [$core xMin]}]] x [um [$core dy]] um, [um2 $strip_area] um2"
puts "sram area      [um2 $ram_area] um2"
puts "utilization    [format %.1f [expr {100.0 * ($cell_area + $ram_area) / $strip_area}]] %\
(top cells and SRAMs over the strip core)"
puts "utilization    [format %.1f [expr {100.0 * ($cell_area + $ram_area + $tap_area + $tile_area) / $core_area}]] %\
(all cells, taps and macros over the whole core)"

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------
# The functional mode is read as sign-off reads it, with the test
# controls held by case analysis instead of the flow's free controls.
set ::env(SCAN_CONTROLS_FREE) 0
set ::env(SIGNOFF_MODE)       func
read_sdc $::env(SDC_FILE)

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "%-5s %-8s WNS %s ps, TNS %s ps" $check $corner \
      [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1

# ----------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------
# Tile clock pins and turn registers, once the tree is built.
if {[info exists ::env(REPORT_CLOCK)] && $::env(REPORT_CLOCK)} {
  set_propagated_clock [all_clocks]
  set sinks [concat [get_pins u_tile*/clk] [get_pins -hierarchical u_turn*/CLK]]
  foreach pin $sinks {
    puts [format "insertion      %-36s %7.1f ps" [get_full_name $pin] \
      [get_property $pin arrival_max_rise]]
  }
}

# ----------------------------------------------------------------------
# Boxes for the layout picture
# ----------------------------------------------------------------------
set boxes [open $::env(REPORT_BOXES) w]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $boxes "region [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "sd_tile" ? "tile" : "sram"}]
  } elseif {[lsearch -glob $physical [$master getName]] >= 0} {
    set kind tap
  } else {
    set path [split [$inst getName] /]
    set kind [expr {[llength $path] > 1 ? "cell:[lindex $path 0]" : "cell:sd_top"}]
  }
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  set box [$term getBBox]
  puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
