# ----------------------------------------------------------------------
# pins.tcl    Ring, clock and control pins of the tile
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Ring pins on M4
# ----------------------------------------------------------------------
# West and east pins of one bit share a track, so the top connects every
# ring net straight across its channel in both rotations.
set ring_layer  [[ord::get_db_tech] findLayer M4]
set ring_tracks [[$block findTrackGrid $ring_layer] getGridY]

set ring_pairs {}
foreach bus {ret scan fwd} {
  set inputs [lsort -dictionary [lmap term [$block getBTerms] {
    set name [$term getName]
    if {![string match "${bus}_in\\\[*" $name]} continue
    set name
  }]]
  foreach input $inputs {
    lappend ring_pairs [list $input [string map {_in _out} $input]]
  }
}

# Pins are spread evenly over the edge, 2 um clear of each corner.
set edge_margin [expr {round(2.0 * $dbu)}]
set usable      [lmap y $ring_tracks {
  if {$y < [$die yMin] + $edge_margin || $y > [$die yMax] - $edge_margin} continue
  set y
}]
set step [expr {[llength $usable] / [llength $ring_pairs]}]

set pin_length 0.240
set pin_width  [expr {[$ring_layer getWidth] / double($dbu)}]
set west       [expr {[$die xMin] / double($dbu)}]
set east       [expr {[$die xMax] / double($dbu)}]

set index 0
foreach pair $ring_pairs {
  lassign $pair input output
  set y [expr {[lindex $usable [expr {$index * $step}]] / double($dbu)}]
  place_pin -pin_name $input  -layer M4 -location [list $west $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  place_pin -pin_name $output -layer M4 -location [list $east $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------
# Clock and controls on the south edge, M5
# ----------------------------------------------------------------------
# The clock sits at the centre of the south edge, which faces the channel
# between the rows in both orientations.
set south_layer  [[ord::get_db_tech] findLayer M5]
set south_tracks [[$block findTrackGrid $south_layer] getGridX]
set south_pitch  [expr {[lindex $south_tracks 1] - [lindex $south_tracks 0]}]
set centre       [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_track [expr {round(double($centre - [lindex $south_tracks 0]) / $south_pitch)}]
set south_width  [expr {[$south_layer getWidth] / double($dbu)}]
set bottom       [expr {[$die yMin] / double($dbu)}]

# Offsets in M5 tracks from the clock
set south_pins {
  clk        0
  rst_n     -60
  scan_en    60
  test_mode  120
}
foreach {name tracks} $south_pins {
  set x [expr {[lindex $south_tracks [expr {$centre_track + $tracks}]] / double($dbu)}]
  place_pin -pin_name $name -layer M5 -location [list $x $bottom] \
    -pin_size [list $south_width $pin_length] -force_to_die_boundary
}
