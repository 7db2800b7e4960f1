# ----------------------------------------------------------------------
# scan_stitch.tcl    Eight scan chains ordered by placement
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 8

# ----------------------------------------------------------------------
# Port and net procedures
# ----------------------------------------------------------------------
# A net that loses its last load is removed together with its tie cell.
proc drop_if_unloaded {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} return
  foreach inst $drivers {
    if {[string match "TIE*" [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc port_buffer {port} {
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

# ----------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
# Hook scripts are sourced inside a procedure, so the core is shared by
# its global name.
set ::scan_core [$block getCoreArea]

# A cell's place next to a port, inside the core.
proc port_spot {port} {
  set core $::scan_core
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set margin [expr {2 * [[ord::get_db_block] getDefUnits]}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $margin)}]
  return [list $x $y]
}

# scan_in drives nothing in the RTL and scan_out is tied low, so each end
# is taken past any port buffer and the tie is cut loose.
set heads {}
set tails {}
set tail_buffers {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port   [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $port]
  if {$buffer eq "NULL"} {
    lappend heads [$port getNet]
  } else {
    lappend heads [[$buffer findITerm Y] getNet]
  }

  # A tied output gets no port buffer from the flow, so one is added here
  # beside the port, and the lockup latch goes next to it.
  set port   [$block findBTerm "scan_out\[$chain\]"]
  set buffer [port_buffer $port]
  set tail   [odb::dbNet_create $block "scan_out_lockup_$chain"]
  if {$buffer eq "NULL"} {
    set constant [$port getNet]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    lassign [port_spot $port] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  } else {
    set constant [[$buffer findITerm A] getNet]
  }
  [$buffer findITerm A] connect $tail
  drop_if_unloaded $constant
  lappend tails $tail
  lappend tail_buffers $buffer
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------
# A hop between flops under different clock gates sees the skew between
# their branches and needs hold buffers, so flops are ordered by clock net
# first. Clock groups follow each other from south to north, each one
# snaking through strips of about ten rows, and the sequence is cut into
# chains of equal length.
proc snake {members row_height} {
  set members [lsort -integer -index 1 $members]
  set low     [lindex $members 0 1]
  set high    [lindex $members end 1]
  set strips  [expr {max(1, int(round(double($high - $low) / (10 * $row_height))))}]
  set height  [expr {double($high - $low + 1) / $strips}]
  set order   {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set row {}
    foreach member $members {
      if {int(([lindex $member 1] - $low) / $height) == $strip} {
        lappend row $member
      }
    }
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -index 0 $row]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 0 $row]
    }
  }
  return $order
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

array set groups {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  set box   [$inst getBBox]
  set clock [[[$inst findITerm CLK] getNet] getName]
  lappend groups($clock) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

set centres {}
foreach clock [array names groups] {
  set sum 0
  foreach member $groups($clock) {
    incr sum [lindex $member 1]
  }
  lappend centres [list [expr {$sum / [llength $groups($clock)]}] $clock]
}

set sequence {}
foreach centre [lsort -integer -index 0 $centres] {
  lappend sequence {*}[snake $groups([lindex $centre 1]) $row_height]
}

set total  [llength $sequence]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  lappend orders [lrange $sequence $first $last]
}
utl::info FLW 910 "scan order: $total flops under [array size groups] clock nets"

# ----------------------------------------------------------------------
# Stitching and lockup latches
# ----------------------------------------------------------------------
# Each chain ends in a latch that is open while the clock is low, so the
# last bit holds for half a period against a later clock in the next tile.
set clock_net [[$block findBTerm clk] getNet]
set latch     [$db findMaster DLLx1_ASAP7_75t_L]

for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $heads $chain]
  foreach flop [lindex $orders $chain] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set lockup [odb::dbInst_create $block $latch "scan_lockup_$chain"]
  [$lockup findITerm CLK] connect $clock_net
  [$lockup findITerm D] connect $previous
  [$lockup findITerm Q] connect [lindex $tails $chain]
  # The latch opens at the falling edge, so its output is late in the
  # cycle: it sits by the port buffer and its last flop reaches it early.
  set buffer_box [[lindex $tail_buffers $chain] getBBox]
  $lockup setLocation [$buffer_box xMin] [$buffer_box yMin]
  $lockup setPlacementStatus PLACED

  utl::info FLW 911 "scan chain $chain: [llength [lindex $orders $chain]] flops"
}

global_connect
