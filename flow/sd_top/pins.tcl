# ----------------------------------------------------------------------
# pins.tcl    Stream, clock and test pins of the top
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Free pin tracks
# ----------------------------------------------------------------------
# Pins go on every second track of their layer that keeps a track clear
# of the supply straps, nearest to the centre that they serve. Straps are
# read from the built grid.
proc pin_tracks {layer_name count centre} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] first tracks pitch
  } else {
    lassign [$grid getGridPatternX 0] first tracks pitch
  }

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$horizontal} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        } else {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  set straps [lsort -unique $straps]

  set candidates {}
  for {set track 0} {$track < $tracks} {incr track 2} {
    set position [expr {$first + $track * $pitch}]
    set clear 1
    foreach strap $straps {
      lassign $strap low high
      if {$position > $low - 2 * $pitch && $position < $high + 2 * $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend candidates [list [expr {abs($position - $centre)}] $position]
    }
  }
  if {[llength $candidates] < $count} {
    utl::error FLW 931 "$layer_name has [llength $candidates] free pin tracks, $count needed"
  }
  set chosen [lrange [lsort -integer -index 0 $candidates] 0 [expr {$count - 1}]]
  return [lsort -integer [lmap candidate $chosen {lindex $candidate 1}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $matched]} {
      utl::error FLW 932 "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

proc place_side {names layer_name side positions} {
  set block  [ord::get_db_block]
  set dbu    [$block getDefUnits]
  set die    [$block getDieArea]
  set width  [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
  set length 0.240
  foreach name $names position $positions {
    set at [expr {$position / double($dbu)}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $at]
              set size     [list $length $width] }
      north { set location [list $at [expr {[$die yMax] / double($dbu)}]]
              set size     [list $width $length] }
      south { set location [list $at [expr {[$die yMin] / double($dbu)}]]
              set size     [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------
# Strip geometry
# ----------------------------------------------------------------------
# The strip logic lies between the SRAM column and the first tile column.
set ram_east 0
set vector_low  {}
set vector_high {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "fakeram*" $master]} continue
  set box [$inst getBBox]
  set ram_east [expr {max($ram_east, [$box xMax])}]
  if {$master eq "fakeram_256x64" && ![string match "*collector*" [$inst getName]]
      && ![string match "*reorder*" [$inst getName]]} {
    lappend vector_low  [$box yMin]
    lappend vector_high [$box yMax]
  }
}
set strip_east   [expr {[$core xMin] + round($::env(STRIP_WIDTH) * $dbu)}]
set strip_centre [expr {($ram_east + $strip_east) / 2}]
set vector_centre [expr {([tcl::mathfunc::min {*}$vector_low] + [tcl::mathfunc::max {*}$vector_high]) / 2}]

# ----------------------------------------------------------------------
# Input stream, west edge
# ----------------------------------------------------------------------
# M6 crosses the SRAM column above its M4 obstructions, level with the
# vector buffer that the stream fills.
set names [port_names {s_axis_tvalid s_axis_tready s_axis_tuser* s_axis_tdata*}]
place_side $names M6 west [pin_tracks M6 [llength $names] $vector_centre]

# ----------------------------------------------------------------------
# Output stream, south edge
# ----------------------------------------------------------------------
set names [port_names {m_axis_tvalid m_axis_tready m_axis_tdata*}]
place_side $names M5 south [pin_tracks M5 [llength $names] $strip_centre]

# ----------------------------------------------------------------------
# Reset and test, north edge above the strip
# ----------------------------------------------------------------------
set names [port_names {rst_n scan_en test_mode scan_in* scan_out*}]
place_side $names M5 north [pin_tracks M5 [llength $names] $strip_centre]

# ----------------------------------------------------------------------
# Clock, northeast corner
# ----------------------------------------------------------------------
# The clock enters over the turn column, where the modem PLL sits.
set turn_centre [expr {([$core xMax] + $strip_east + round((4 * $::env(TILE_WIDTH) \
  + 3 * $::env(COLUMN_CHANNEL)) * $dbu)) / 2}]
place_side clk M5 north [pin_tracks M5 1 $turn_centre]
