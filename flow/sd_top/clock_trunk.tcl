# ----------------------------------------------------------------------
# clock_trunk.tcl    Trunk, column taps and padded strip and turn branches
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set ::trunk_buffer [$db findMaster BUFx12f_ASAP7_75t_L]

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# Tree buffers are placed by hand, and detailed placement only legalizes
# them.
proc tree_buffer {name input x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $::trunk_buffer $name]
  set net   [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers every pitch along a straight run, the last at the far end.
proc tree_run {prefix input from_x from_y to_x to_y pitch} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count  [expr {max(1, int(ceil($length / $pitch)))}]
  set net    $input
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set net [tree_buffer "${prefix}_$index" $net \
      [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}]]
  }
  return $net
}

# Delay stages side by side at one spot.
proc tree_pad {prefix input x y count} {
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set net [tree_buffer "${prefix}_$index" $net [expr {$x + 0.864 * ($index - 1)}] $y]
  }
  return $net
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $to
  }
}

proc centre {box} {
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ----------------------------------------------------------------------
# Clock pin back at the northeast corner
# ----------------------------------------------------------------------
if {![info exists ::clock_pin_box]} {
  utl::error FLW 962 "the clock pin's place was not kept before the tree"
}
set port [$block findBTerm clk]
set bpin [lindex [$port getBPins] 0]
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
lassign $::clock_pin_box layer x1 y1 x2 y2
odb::dbBox_create $bpin [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
set port_x [expr {($x1 + $x2) / 2.0 / $dbu}]
set port_y [expr {$y1 / double($dbu) - 2.0}]

# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------
set tile_hold [$block findNet clk_tile_hold]
set turn_hold [$block findNet clk_turn_hold]
set tile_pins {}
foreach iterm [$tile_hold getITerms] {
  dict set tile_pins [[$iterm getInst] getName] $iterm
}

set north [[[$block findInst u_tile0] getBBox] yMin]
set south [[[$block findInst u_tile7] getBBox] yMax]
set channel_y [expr {($north + $south) / 2.0 / $dbu - 1.0}]

set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [lindex [centre [[dict get $tile_pins u_tile$column] getBBox]] 0]
}
set centre_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
set west_x   [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_x   [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]

set core    [$block getCoreArea]
set strip_x [expr {[[[$block findInst u_tile0] getBBox] xMin] / double($dbu) - 4.0}]
set turn_x1 [expr {[[[$block findInst u_tile3] getBBox] xMax] / double($dbu)}]
set turn_x  [expr {($turn_x1 + [$core xMax] / double($dbu)) / 2.0 - 1.0}]
set pitch   100.0

# ----------------------------------------------------------------------
# Trunk from the northeast pin to the array centre
# ----------------------------------------------------------------------
# The strip's own tree, built from the pin's borrowed place, hangs on the
# strip branch below.
set clock_net [$port getNet]
set strip_tree [odb::dbNet_create $block clk_strip_tree]
$strip_tree setSigType CLOCK
move_loads $clock_net $strip_tree

# The westward run keeps 3 um above the tap row. Routed beside it, it put
# 10 fF of coupling on the root's east half, and columns 2 and 3 were
# clocked 17 ps after columns 0 and 1.
set trunk_y [expr {$channel_y + 3.0}]
set net [tree_buffer clk_trunk_0 $clock_net $port_x $port_y]
set net [tree_run clk_trunk_down $net $port_x $port_y $port_x $trunk_y $pitch]
set trunk_end [tree_run clk_trunk_west $net $port_x $trunk_y [expr {$centre_x + 1.0}] $trunk_y $pitch]

# ----------------------------------------------------------------------
# Balanced taps, each feeding the two tiles of a column
# ----------------------------------------------------------------------
# Padding ahead of the root delays every tile and the turn registers
# against the strip.
set tile_pad [expr {[info exists ::env(TILE_CLOCK_PAD)] ? $::env(TILE_CLOCK_PAD) : 0}]
set net [tree_pad clk_tile_pad $trunk_end [expr {$centre_x + 2.0}] [expr {$channel_y + 1.08}] $tile_pad]
set root_net [tree_buffer clk_root $net $centre_x $channel_y]
set half(west) [tree_buffer clk_half_west $root_net $west_x $channel_y]
set half(east) [tree_buffer clk_half_east $root_net $east_x $channel_y]
foreach {north_tile south_tile} {0 7 1 6 2 5 3 4} {
  set side [expr {$north_tile < 2 ? "west" : "east"}]
  set tap [tree_buffer clk_tap_$north_tile $half($side) [expr {[lindex $column_x $north_tile] - 0.5}] $channel_y]
  foreach tile [list $north_tile $south_tile] {
    set iterm [dict get $tile_pins u_tile$tile]
    $iterm disconnect
    $iterm connect $tap
  }
}
odb::dbNet_destroy $tile_hold

# ----------------------------------------------------------------------
# Strip branch
# ----------------------------------------------------------------------
# It leaves beside the root and is padded so that the strip's registers
# see the edge together with the tiles' registers.
set strip_pad [expr {[info exists ::env(STRIP_CLOCK_PAD)] ? $::env(STRIP_CLOCK_PAD) : 0}]
set branch_y [expr {$channel_y - 1.08}]
set net [tree_buffer clk_strip_start $trunk_end [expr {$centre_x - 1.0}] $branch_y]
set net [tree_run clk_strip_run $net [expr {$centre_x - 1.0}] $branch_y $strip_x $branch_y $pitch]
set net [tree_pad clk_strip_pad $net [expr {$strip_x - 1.0}] [expr {$channel_y + 1.08}] $strip_pad]
move_loads $strip_tree $net
odb::dbNet_destroy $strip_tree

# ----------------------------------------------------------------------
# Turn branch
# ----------------------------------------------------------------------
# The turn registers lie next to the clock pin but take the edge from the
# column-3 tap's feed through a padded branch, to stay in step with
# u_tile3 and u_tile4.
set turn_pad [expr {[info exists ::env(TURN_CLOCK_PAD)] ? $::env(TURN_CLOCK_PAD) : 0}]
set tap3_x [expr {[lindex $column_x 3] + 1.0}]
set net [tree_buffer clk_turn_start $half(east) $tap3_x [expr {$channel_y + 1.08}]]
set net [tree_pad clk_turn_pad $net [expr {$tap3_x + 2.0}] [expr {$channel_y + 1.08}] $turn_pad]
set net [tree_run clk_turn_run $net [expr {$tap3_x + 2.0}] $branch_y $turn_x $branch_y $pitch]
# The tap sits at the turn registers' centre, with a leaf buffer for each
# run of them in height. A second call of the tree builder in one session
# stops at its characterization (CTS-0065), so these leaves are placed here.
set sinks {}
set total_y 0.0
foreach iterm [$turn_hold getITerms] {
  set y [lindex [centre [[$iterm getInst] getBBox]] 1]
  lappend sinks [list $y $iterm]
  set total_y [expr {$total_y + $y}]
}
set sinks [lsort -real -index 0 $sinks]
set tap_y [expr {$total_y / [llength $sinks]}]
set turn_tap [tree_buffer clk_turn_tap $net $turn_x $tap_y]
set per_leaf 22
set leaves [expr {int(ceil([llength $sinks] / double($per_leaf)))}]
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  set group [lrange $sinks [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
  set sum 0.0
  foreach sink $group {
    set sum [expr {$sum + [lindex $sink 0]}]
  }
  set leaf_net [tree_buffer clk_turn_leaf_$leaf $turn_tap [expr {$turn_x + 1.0}] [expr {$sum / [llength $group]}]]
  foreach sink $group {
    set iterm [lindex $sink 1]
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
odb::dbNet_destroy $turn_hold

utl::info FLW 963 "clock trunk built: tile pad $tile_pad, strip pad $strip_pad, turn pad $turn_pad"
