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
