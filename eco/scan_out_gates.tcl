# ----------------------------------------------------------------------
# scan_out_gates.tcl    Scan output gates on the routed top
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_base.odb

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_0_base.spef

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
set record [open $::env(REPORTS_DIR)/6_0_eco_gates.txt w]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------
# Before the edits
# ----------------------------------------------------------------------
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -to [get_ports {scan_out[*]}] -format end
report_checks -path_delay min -to [get_ports {scan_out[*]}] -format end

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# ----------------------------------------------------------------------
# Buffers that drive nothing
# ----------------------------------------------------------------------
# Placement repair of the base left buffers whose output reaches no pin.
# Each is removed, and the net that fed it is routed again.
set dead {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} {
    lappend dead $inst
  }
}

set touched {}
foreach inst $dead {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [$net getName]
      lappend touched [$net getName]
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts $record "removed [$inst getName] [[$inst getMaster] getName] input [join $inputs { }]"
  odb::dbInst_destroy $inst
}
utl::info FLW 988 "eco: [llength $dead] buffers without a load removed"

# ----------------------------------------------------------------------
# Scan enable nets
# ----------------------------------------------------------------------
# Every net of the scan_en buffer tree carries scan_en itself, so a gate
# may take it from whichever has a pin nearest.
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend enable_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
utl::info FLW 980 "eco: scan_en reaches [llength $enable_nets] nets through buffers"

# ----------------------------------------------------------------------
# Fill runs
# ----------------------------------------------------------------------
# A gate takes the place of abutting fill cells of exactly its width, so
# no other cell moves and no new fill is needed.
set fill [dict create]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} continue
  set box [$inst getBBox]
  dict set fill [$inst getName] [list $master [$box xMin] [$box yMin] [$inst getOrient] [$inst getPlacementStatus]]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

set runs {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set first 0} {$first < $count} {incr first} {
    set start [lindex $cells $first 0]
    set end   [lindex $cells $first 1]
    set members [list [lindex $cells $first 2]]
    for {set next [expr {$first + 1}]} {$end - $start < [$gate_master getWidth] && $next < $count} {incr next} {
      if {[lindex $cells $next 0] != $end} break
      set end [lindex $cells $next 1]
      lappend members [lindex $cells $next 2]
    }
    if {$end - $start == [$gate_master getWidth]} {
      lappend runs [list $start $y $members]
    }
  }
}
utl::info FLW 981 "eco: [llength $runs] fill runs of [um [$gate_master getWidth]] um"

# The routes of the base were made before fill was inserted, and the
# router reads the fill's metal as blockage. All fill is taken out for
# the routing and put back afterwards, cell for cell under the same names,
# except where a gate now stands.
foreach name [dict keys $fill] {
  odb::dbInst_destroy [$block findInst $name]
}
utl::info FLW 986 "eco: [dict size $fill] fill cells taken out"

# ----------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------
# Each port keeps its output buffer, and the gate goes in front of it, at
# the free place nearest the buffer.
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend ports [list $bit $bterm]
  }
}
if {[llength $ports] != 8} {
  utl::error FLW 982 "eco: found [llength $ports] scan_out ports, not 8"
}

set taken [dict create]
puts $record [format "%-22s %-14s %-12s %-16s %-36s %-10s %s" \
  gate port buffer location fill scan_en distance_um]
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry bit bterm
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$port_net getITerms]] != 1 ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 983 "eco: scan_out\[$bit\] is not driven by one output buffer"
  }
  set buffer      [$driver getInst]
  set buffer_pin  [$buffer findITerm A]
  set chain_net   [$buffer_pin getNet]
  set target      [centre [$buffer getBBox]]

  set best ""
  set best_distance 0
  foreach run $runs {
    lassign $run x y members
    set free 1
    foreach member $members {
      if {[dict exists $taken $member]} {
        set free 0
      }
    }
    if {!$free} continue
    set here [list [expr {$x + [$gate_master getWidth] / 2}] [expr {$y + [$gate_master getHeight] / 2}]]
    set gap [distance $here $target]
    if {$best eq "" || $gap < $best_distance} {
      set best $run
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 984 "eco: no fill run left for scan_out\[$bit\]"
  }

  lassign $best x y members
  set orient [lindex [dict get $fill [lindex $members 0]] 3]
  set fill_names {}
  foreach member $members {
    dict set taken $member 1
    lappend fill_names "[lindex [dict get $fill $member] 0]:$member"
  }

  set gate [odb::dbInst_create $block $gate_master eco_scan_out_gate_$bit]
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set gated_net [odb::dbNet_create $block eco_scan_out_gated_$bit]
  $gated_net setSigType SIGNAL
  $buffer_pin disconnect
  $buffer_pin connect $gated_net
  [$gate findITerm A] connect $chain_net
  [$gate findITerm Y] connect $gated_net

  set gate_point [centre [$gate getBBox]]
  set enable ""
  set enable_distance 0
  foreach net $enable_nets {
    set points {}
    foreach iterm [$net getITerms] {
      if {[string match eco_* [[$iterm getInst] getName]]} continue
      lappend points [centre [[$iterm getInst] getBBox]]
    }
    foreach port [$net getBTerms] {
      lappend points [centre [[lindex [$port getBPins] 0] getBBox]]
    }
    foreach point $points {
      set gap [distance $point $gate_point]
      if {$enable eq "" || $gap < $enable_distance} {
        set enable $net
        set enable_distance $gap
      }
    }
  }
  [$gate findITerm B] connect $enable

  lappend touched [$chain_net getName] [$gated_net getName] [$enable getName]
  puts $record [format "%-22s %-14s %-12s %-16s %-36s %-10s %s" \
    [$gate getName] [$bterm getName] [$buffer getName] \
    "[um $x],[um $y]" [join $fill_names " "] [$enable getName] [um $enable_distance]]
}
set touched [lsort -unique $touched]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Cells of the base stay where they are, so detailed placement can only
# legalize the gates.
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name]} {
    $inst setPlacementStatus [dict get $existing $name]
  }
}
check_placement -verbose

foreach bit {0 1 2 3 4 5 6 7} {
  set gate [$block findInst eco_scan_out_gate_$bit]
  set box  [$gate getBBox]
  puts $record "placed [$gate getName] at [um [$box xMin]],[um [$box yMin]] [$gate getOrient]"
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $record "rerouted $name"
}
global_route -end_incremental

# A pin that the router can't reach stops it (DRT-1231), even on a net
# that the edit left alone. Such nets are listed in ECO_REROUTE_NETS and
# routed afresh.
if {[info exists ::env(ECO_REROUTE_NETS)]} {
  foreach name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $record "rerouted $name (pin access)"
  }
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 \
  -verbose 1 {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------
set restored 0
dict for {name cell} $fill {
  if {[dict exists $taken $name]} continue
  lassign $cell master x y orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
utl::info FLW 987 "eco: $restored fill cells restored, [dict size $taken] left out under the gates"
global_connect

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    incr added
  }
}
puts $record "cells added $added"
close $record
utl::info FLW 985 "eco: $added cells added"

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
