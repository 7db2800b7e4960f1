# ----------------------------------------------------------------------
# floorplan.tcl    Tile array, SRAM column and turn column
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set left   [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top    [expr {[$core yMax] / double($dbu)}]

set strip          $::env(STRIP_WIDTH)
set column_channel $::env(COLUMN_CHANNEL)
set row_channel    $::env(ROW_CHANNEL)

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sd_tile"} continue
  if {![regexp {u_tile([0-7])$} [$inst getName] -> index]} {
    utl::error FLW 921 "tile instance [$inst getName] is not in ring order"
  }
  dict set tiles $index [$inst getName]
}
if {[dict size $tiles] != 8} {
  utl::error FLW 922 "found [dict size $tiles] tiles, expected 8"
}

set tile_master [$db findMaster sd_tile]
set tile_width  [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Each tile goes where its ring pins (M4) and south pins (M5) fall on the
# top's tracks. R180 mirrors the pin offsets, so the two rows snap apart.
proc on_track {origin centre layer_name direction} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] first count pitch
  } else {
    lassign [$grid getGridPatternX 0] first count pitch
  }
  set remainder [expr {($origin + $centre - $first) % $pitch}]
  if {$remainder == 0} {
    return $origin
  }
  if {$direction eq "down"} {
    return [expr {$origin - $remainder}]
  }
  return [expr {$origin + $pitch - $remainder}]
}

set ring_box  [[$tile_master findMTerm "fwd_in\[0\]"] getBBox]
set clock_box [[$tile_master findMTerm clk] getBBox]
set ring_y    [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]

# The north row runs west to east in R0 and the south row east to west in
# R180, so both rows face the row channel with their clock pins and every
# ring net crosses its column channel straight.
set south_y [on_track [$core yMin] [expr {$tile_height - $ring_y}] M4 up]
set north_y [on_track [expr {$south_y + $tile_height + round($row_channel * $dbu)}] \
               $ring_y M4 down]

for {set column 0} {$column < 4} {incr column} {
  set x [expr {[$core xMin] + round(($strip + $column * $column_channel) * $dbu) \
               + $column * $tile_width}]
  set north_x [on_track $x $clock_x M5 up]
  set south_x [on_track $x [expr {$tile_width - $clock_x}] M5 up]
  place_macro -macro_name [dict get $tiles $column] -exact -orientation R0 \
    -location [list [expr {$north_x / double($dbu)}] [expr {$north_y / double($dbu)}]]
  place_macro -macro_name [dict get $tiles [expr {7 - $column}]] -exact -orientation R180 \
    -location [list [expr {$south_x / double($dbu)}] [expr {$south_y / double($dbu)}]]
}

set gap [expr {($north_y - $south_y - $tile_height) / double($dbu)}]
utl::info FLW 926 "row channel: $gap um"
for {set column 0} {$column < 3} {incr column} {
  foreach {west east} [list $column [expr {$column + 1}] [expr {7 - $column}] [expr {6 - $column}]] {
    set gap [expr {([[[$block findInst [dict get $tiles $east]] getBBox] xMin] \
                    - [[[$block findInst [dict get $tiles $west]] getBBox] xMax]) / double($dbu)}]
    utl::info FLW 927 "channel u_tile$west to u_tile$east: $gap um"
  }
}

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------
# The column channels carry only straight ring nets and the row channel the
# clock spine, reset and scan controls, so the strip's logic is kept out of
# them. The blockages are soft, which still lets the tree and repair put
# buffers there.
set array_west [[[$block findInst [dict get $tiles 0]] getBBox] xMin]
set array_east [expr {max([[[$block findInst [dict get $tiles 3]] getBBox] xMax], \
                          [[[$block findInst [dict get $tiles 4]] getBBox] xMax])}]
set row_low    [expr {$south_y + $tile_height}]
set channel    [odb::dbBlockage_create $block $array_west $row_low $array_east $north_y]
$channel setSoft

for {set column 0} {$column < 3} {incr column} {
  foreach {west east} [list $column [expr {$column + 1}] [expr {7 - $column}] [expr {6 - $column}]] {
    set west_box [[$block findInst [dict get $tiles $west]] getBBox]
    set east_box [[$block findInst [dict get $tiles $east]] getBBox]
    set channel  [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] \
                    [$east_box xMin] [$west_box yMax]]
    $channel setSoft
  }
}

# ----------------------------------------------------------------------
# SRAM column
# ----------------------------------------------------------------------
# The SRAMs stand against the west edge in MY, so their pins, which the
# macros carry on their west side, face the strip logic. The vector
# buffer and the factor store hang from the north edge next to the
# dispatcher, and the reorder buffer sits at the south edge next to the
# collector and the output pins.
set north_rams {}
set factor_rams {}
set south_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram7_128x64"} {
    lappend factor_rams $name
  } elseif {$master eq "fakeram_256x64"} {
    if {[string match "*collector*" $name] || [string match "*reorder*" $name]} {
      lappend south_rams $name
    } else {
      lappend north_rams $name
    }
  }
}
if {[llength $north_rams] != 2 || [llength $factor_rams] != 1 || [llength $south_rams] != 1} {
  utl::error FLW 923 "SRAMs found: vector $north_rams, factor $factor_rams, reorder $south_rams"
}

# The gap between stacked SRAMs stays below both row halos, so no short
# rows are cut between them.
set ram_gap 1.08
set y $top
foreach name [concat [lsort $north_rams] $factor_rams] {
  set inst   [$block findInst $name]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y      [expr {$y - $height}]
  place_macro -macro_name $name -location [list $left $y] -orientation MY
  set y [expr {$y - $ram_gap}]
}
place_macro -macro_name [lindex $south_rams 0] -location [list $left $bottom] -orientation MY

# ----------------------------------------------------------------------
# Turn column
# ----------------------------------------------------------------------
# The turn registers are fenced into the column east of u_tile3 and
# u_tile4, where both ring ends meet. The fence is inclusive, so clock and
# repair buffers can still be placed beside them.
set turn_pattern {u_turn*}
set turn_left    [expr {max([[[$block findInst [dict get $tiles 3]] getBBox] xMax], \
                             [[[$block findInst [dict get $tiles 4]] getBBox] xMax])}]

set region [odb::dbRegion_create $block turn_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $turn_left [$core yMin] [$core xMax] [$core yMax]

set turn_cells 0
foreach inst [$block getInsts] {
  if {![string match $turn_pattern [$inst getName]]} continue
  $region addInst $inst
  incr turn_cells
}
if {$turn_cells == 0} {
  utl::error FLW 924 "no turn register matches $turn_pattern"
}
utl::info FLW 925 "turn column: $turn_cells cells fenced east of x = [expr {$turn_left / double($dbu)}] um"
