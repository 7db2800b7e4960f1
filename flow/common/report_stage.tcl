# ----------------------------------------------------------------------
# report_stage.tcl    Timing, area and cell mix of a stage
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_SOURCE).odb

# Port delays follow the tree once it exists.
if {[regexp {^[4-6]_} $::env(REPORT_SOURCE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing by corner
# ----------------------------------------------------------------------
report_wns -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $::env(CORNERS) {
  puts "== corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
report_checks -scenes slow -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators
report_clock_min_period

# ----------------------------------------------------------------------
# Area and cell mix
# ----------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDefUnits]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cell_area 0.0
set cells     0
set slvt      0
set flops     0
set scan      0
array set by_module {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "CORE_WELLTAP"} continue
  set name [$master getName]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match "*_SL" $name]} {
    incr slvt
  }
  if {[string match "DFF*" $name]} {
    incr flops
  }
  if {[string match "SDF*" $name]} {
    incr scan
  }
  set module top
  regexp {^([A-Za-z0-9_]+)/} [$inst getName] -> module
  incr by_module($module)
}

puts "== area and cells"
puts [format "core area        %10.1f um2" $core_area]
puts [format "cell area        %10.1f um2 (taps included)" $cell_area]
puts [format "utilization      %10.1f %%" [expr {100.0 * $cell_area / $core_area}]]
puts [format "cells            %10d" $cells]
puts [format "SLVT cells       %10d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "plain flops      %10d" $flops]
puts [format "scan flops       %10d" $scan]
foreach module [lsort [array names by_module]] {
  puts [format "cells %-10s %10d" $module $by_module($module)]
}
