# ----------------------------------------------------------------------
# eco.tcl    Port buffers and slew fixes on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The project SDC is read instead of the flow's copy, whose port delays
# carry reference pins that OpenSTA can't replace.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Before the edits
# ----------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set slow_nets {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$net ni $slow_nets} {
    lappend slow_nets $net
  }
}

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set touched {}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Output ports without a buffer
# ----------------------------------------------------------------------
# Scan stitching after placement leaves the chain outputs driven straight
# by a lockup latch or a tile pin.
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  if {[string match "BUF*" [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend touched [$net getName] eco_port_net_$added
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
    -buffer_name eco_port_buffer_$added -net_name eco_port_net_$added
  incr added
}
utl::info FLW 970 "eco: $added output ports buffered"

# ----------------------------------------------------------------------
# Nets over the slew limit
# ----------------------------------------------------------------------
# The router's detours raise the slew of a few wide nets past the limit,
# so each gets a buffer that takes over its farther half of the loads.
set split 0
foreach name $slow_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [$box xMin] [$box yMin] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] < 4} continue
  set origin [[$driver getInst] getBBox]
  set distance {}
  foreach load $loads {
    lassign $load x y iterm
    lappend distance [list [expr {abs($x - [$origin xMin]) + abs($y - [$origin yMin])}] $x $y $iterm]
  }
  set far [lrange [lsort -real -index 0 $distance] [expr {[llength $distance] / 2}] end]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far {
    lassign $load length x y iterm
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $far] / $dbu}]
  set y [expr {$sum_y / [llength $far] / $dbu}]
  lappend touched $name eco_slew_net_$split
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name eco_slew_buffer_$split -net_name eco_slew_net_$split
  incr split
}
utl::info FLW 971 "eco: [llength $slow_nets] nets over the slew limit, $split split"

# ----------------------------------------------------------------------
# Legalize and route the changes
# ----------------------------------------------------------------------
# Cells that were there before stay where they are, so only the new
# buffers are placed and pin access elsewhere is kept.
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# A pin that the router can't reach stops it (DRT-1231), even on a net
# that no edit touched. The nets of the pins listed in ECO_REROUTE_PINS
# are routed afresh.
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach pin_name $::env(ECO_REROUTE_PINS) {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set terminal  [string range $pin_name [expr {[string last / $pin_name] + 1}] end]
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] ne $inst_name} continue
      set net [[$inst findITerm $terminal] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 972 "eco: [$net getName] routed afresh"
    }
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------
# After the edits
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
