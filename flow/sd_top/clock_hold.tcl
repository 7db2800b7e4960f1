# ----------------------------------------------------------------------
# clock_hold.tcl    Strip-only clock net for the tree builder
# ----------------------------------------------------------------------

# The tree builder balances the strip's gated branches well only when it
# owns the whole clock net, and it starts at the clock pin. So the tiles'
# and turn registers' clock pins wait on nets of their own, and the pin
# sits at the strip's centre until the trunk is built after the tree.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set port  [$block findBTerm clk]
set clock_net [$port getNet]

# ----------------------------------------------------------------------
# Tile and turn sinks
# ----------------------------------------------------------------------
set tile_hold [odb::dbNet_create $block clk_tile_hold]
set turn_hold [odb::dbNet_create $block clk_turn_hold]
set tiles 0
set turns 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "sd_tile"} {
    $iterm disconnect
    $iterm connect $tile_hold
    incr tiles
  } elseif {[string match "u_turn/*" $name] || [string match "scan_lockup_turn_*" $name]} {
    $iterm disconnect
    $iterm connect $turn_hold
    incr turns
  }
}
if {$tiles != 8 || $turns == 0} {
  utl::error FLW 960 "clock sinks: $tiles tiles and $turns turn registers"
}

# ----------------------------------------------------------------------
# Clock pin at the strip's centre
# ----------------------------------------------------------------------
set core    [$block getCoreArea]
set strip_x [expr {([$core xMin] + [[[$block findInst u_tile0] getBBox] xMin]) / 2}]
set strip_y [expr {([$core yMin] + [$core yMax]) / 2}]
set bpin [lindex [$port getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set ::clock_pin_box [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set half_x [expr {([$box xMax] - [$box xMin]) / 2}]
set half_y [expr {([$box yMax] - [$box yMin]) / 2}]
set layer  [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$strip_x - $half_x}] [expr {$strip_y - $half_y}] \
  [expr {$strip_x + $half_x}] [expr {$strip_y + $half_y}]

utl::info FLW 961 "clock tree: $tiles tiles and $turns turn registers held, pin at the strip centre"

# ----------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------
# Each SRAM's gate drives the macro's 25 fF clock pin alone, which the
# tree builder leaves unbuffered, so the gate takes the x4 cell.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gates 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set gate [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match ICGx1_* [[[$gate getInst] getMaster] getName]]} {
    utl::error FLW 973 "SRAM [$inst getName] is not clocked by its own gate"
  }
  [$gate getInst] swapMaster $strong_gate
  incr sram_gates
}
utl::info FLW 974 "clock tree: $sram_gates SRAM clock gates take ICGx4"
