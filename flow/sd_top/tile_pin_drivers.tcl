# ----------------------------------------------------------------------
# tile_pin_drivers.tcl    Repeaters on long weak nets into the tiles
# ----------------------------------------------------------------------

# A one-x cell that drives a tile pin far away passed repair on placement
# parasitics and ended over the 0.32 ns slew limit once routed (the turn
# column's turn_fwd[98] inverter at 0.328 ns and scan_lockup_turn_1 at
# 0.326 ns into u_tile4, run signoff_03). Such nets get a BUFx4 halfway
# to the pin before global routing.
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set reach   [expr {30.0 * $dbu}]
set added   0

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set tile_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] eq "sd_tile"} {
      lappend tile_pins $iterm
    }
  }
  if {$driver eq "" || [llength $tile_pins] != 1 || [llength [$net getITerms]] != 2} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {x1_ASAP7|xp[0-9]+_ASAP7|x1p[0-9]+_ASAP7} $master]} continue
  lassign [pin_centre $driver] from_x from_y
  lassign [pin_centre [lindex $tile_pins 0]] to_x to_y
  if {abs($to_x - $from_x) + abs($to_y - $from_y) <= $reach} continue
  lappend nets [list [$net getName] [expr {($from_x + $to_x) / 2.0 / $dbu}] [expr {($from_y + $to_y) / 2.0 / $dbu}]]
}

foreach entry $nets {
  lassign $entry name x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $name -location [list $x $y] \
    -buffer_name tile_pin_repeater_$added -net_name tile_pin_net_$added
  incr added
}
detailed_placement
utl::info FLW 975 "$added weak nets longer than 30 um into tile pins got a repeater"

# Repair margin after global routing
# A BUFx5 net of 69 loads in the factor store, repaired to at most 0.256 ns
# with a 20% margin, routed at 0.323 ns against the 0.32 ns limit (run
# top_hold_01). The repair on global-route parasitics aims 30% below the
# limit. Placement keeps 20%, because 30% there moved the strip's latest
# clock sink from 597 to 618 ps before balancing, and the balanced strip
# ended 124 ps apart from the turn (run signoff_05).
set ::env(SLEW_MARGIN) 30
