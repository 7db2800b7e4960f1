# ----------------------------------------------------------------------
# dead_buffers.tcl    Remove buffers and inverters without a load
# ----------------------------------------------------------------------

# Repair can leave a buffer or inverter whose outputs reach no pin or
# port. Each pass removes those, so a chain of them goes in a few passes.
# The tree builder's dummy loads (clkload*) sit on clock nets without a
# load on purpose and are kept, as is every dont_touch cell.
set block [ord::get_db_block]
set removed  0
set rerouted {}

global_route -start_incremental

while {1} {
  set dead  {}
  set dummy 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$lib_cell eq ""} continue
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} continue

    set loads  0
    set clock  0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {[$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads > 0} continue
    if {$clock} {
      incr dummy
    } elseif {[$inst isDoNotTouch]} {
      utl::info FLW 952 "kept [$inst getName] [[$inst getMaster] getName], which is dont_touch"
    } else {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break

  foreach inst $dead {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lappend inputs [$net getName]
        lappend rerouted [$net getName]
      }
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    utl::info FLW 950 "removed [$inst getName] [[$inst getMaster] getName] input [join $inputs { }]"
    odb::dbInst_destroy $inst
    incr removed
  }
}

global_route -end_incremental

set nets 0
foreach name [lsort -unique $rerouted] {
  if {[$block findNet $name] ne "NULL"} {
    incr nets
  }
}
utl::info FLW 951 "$removed buffers and inverters without a load removed, $nets nets rerouted, $dummy clock dummy loads kept"
