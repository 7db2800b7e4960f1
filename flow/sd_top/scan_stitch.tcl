# ----------------------------------------------------------------------
# scan_stitch.tcl    Eight top chains through the strip and every tile
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 8

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------
# A port's chain end is taken past the buffer that the flow put on it.
proc port_side_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$port getName]_chain"]
    $port connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} continue
    if {[$port getIoType] eq "INPUT"} {
      return [[$inst findITerm Y] getNet]
    }
    return [list buffer [$inst findITerm A]]
  }
  return $net
}

# A net that loses its last load goes, together with its tie cell.
proc drop_if_unloaded {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} return
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Rewires an input pin onto a chain net, dropping its old tie.
proc chain_into {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $iterm disconnect
    drop_if_unloaded $old
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_chain"]
    $iterm connect $net
  }
  return $net
}

proc centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Clock net of a flop, which before the tree names its clock gate
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# Runs flops in rows of about ten cell rows, alternating in direction.
proc serpentine {members} {
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set band  [expr {10 * $row_height}]
  set order {}
  set west_first 1
  while {[llength $members]} {
    set high [lindex $members 0 0]
    set strip [lmap member $members {
      if {[lindex $member 0] <= $high - $band} continue
      set member
    }]
    set members [lrange $members [llength $strip] end]
    if {$west_first} {
      lappend order {*}[lmap member [lsort -integer -index 1 $strip] {lindex $member 2}]
    } else {
      lappend order {*}[lmap member [lsort -integer -decreasing -index 1 $strip] {lindex $member 2}]
    }
    set west_first [expr {!$west_first}]
  }
  return $order
}

# Splits flops into equal groups by height, north first. Within a group
# the flops of one clock gate are stitched together, in the order in
# which the gates first appear from the north. A hop between two gated
# branches has the gates and their subtrees outside the common clock
# path, and in run signoff_02 such hops needed most of the top's hold
# buffers.
proc chain_groups {flops groups} {
  set sorted [lsort -integer -decreasing -index 0 \
                [lmap flop $flops { list [centre_y $flop] [centre_x $flop] $flop }]]
  set total [llength $sorted]
  set orders {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $total / $groups}] \
                   [expr {($group + 1) * $total / $groups - 1}]]
    set domains [dict create]
    foreach member $members {
      dict lappend domains [clock_domain [lindex $member 2]] $member
    }
    set order {}
    dict for {domain list} $domains {
      lappend order {*}[serpentine $list]
    }
    lappend orders $order
  }
  return $orders
}

# ----------------------------------------------------------------------
# Scan flops of the top
# ----------------------------------------------------------------------
# The turn registers form their own segment between u_tile3 and u_tile4,
# and the reset synchronizer's two stages stay next to each other, so the
# first stage feeds nothing but the second.
set turn_pattern {u_turn*}
set strip_flops {}
set turn_flops  {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} continue
  if {[string match $turn_pattern [$inst getName]]} {
    lappend turn_flops $inst
  } else {
    lappend strip_flops $inst
  }
}

set reset_net [[$block findBTerm rst_n] getNet]
set first_stage NULL
while {$first_stage eq "NULL"} {
  set next NULL
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      set first_stage $inst
    } elseif {[string match "BUF*" [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$first_stage eq "NULL"} {
    if {$next eq "NULL"} {
      utl::error FLW 941 "rst_n reaches no flop"
    }
    set reset_net $next
  }
}

set second_stage NULL
set stage_net [[$first_stage findITerm QN] getNet]
foreach level {0 1 2} {
  set next {}
  foreach iterm [$stage_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "SDF*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set second_stage $inst
    } elseif {[$inst findITerm Y] ne "NULL"} {
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  if {$second_stage ne "NULL" || ![llength $next]} break
  set stage_net [lindex $next 0]
}
if {$second_stage eq "NULL"} {
  utl::error FLW 942 "no second synchronizer stage after [$first_stage getName]"
}

set strip_orders [chain_groups $strip_flops $chains]
set turn_orders  [chain_groups $turn_flops $chains]

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $strip_orders $chain]
  set at [lsearch -exact $order $second_stage]
  if {$at >= 0} {
    set order [lreplace $order $at $at]
    lset strip_orders $chain $order
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $strip_orders $chain]
  set at [lsearch -exact $order $first_stage]
  if {$at >= 0} {
    lset strip_orders $chain [linsert $order [expr {$at + 1}] $second_stage]
  }
}

# ----------------------------------------------------------------------
# Tiles in ring order
# ----------------------------------------------------------------------
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set tile [$block findInst u_tile$index]
  if {$tile eq "NULL"} {
    utl::error FLW 943 "u_tile$index not found"
  }
  lappend tiles $tile
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------
# A top segment ends in a latch that is open while the clock is low, so
# its last bit holds for half a period against the tile's later clock.
set clock_net [[$block findBTerm clk] getNet]
set latch     [$db findMaster DLLx1_ASAP7_75t_L]

proc stitch_segment {head flops tail_iterm name clock_net latch} {
  set block [ord::get_db_block]
  set previous $head
  foreach flop $flops {
    chain_into [$flop findITerm SI] $previous
    set previous [output_net $flop QN]
  }
  set lockup [odb::dbInst_create $block $latch $name]
  [$lockup findITerm CLK] connect $clock_net
  [$lockup findITerm D] connect $previous
  set out [odb::dbNet_create $block "${name}_q"]
  [$lockup findITerm Q] connect $out
  chain_into $tail_iterm $out
  set anchor [expr {[llength $flops] ? [lindex $flops end] : [$tail_iterm getInst]}]
  set box [$anchor getBBox]
  $lockup setLocation [$box xMin] [$box yMin]
  $lockup setPlacementStatus PLACED
  return [llength $flops]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set head [port_side_net [$block findBTerm "scan_in\[$chain\]"]]

  set strip_count [stitch_segment $head [lindex $strip_orders $chain] \
    [[lindex $tiles 0] findITerm "scan_in\[$chain\]"] "scan_lockup_strip_$chain" \
    $clock_net $latch]

  for {set index 0} {$index < 7} {incr index} {
    set from [output_net [lindex $tiles $index] "scan_out\[$chain\]"]
    if {$index == 3} {
      set turn_count [stitch_segment $from [lindex $turn_orders $chain] \
        [[lindex $tiles 4] findITerm "scan_in\[$chain\]"] "scan_lockup_turn_$chain" \
        $clock_net $latch]
    } else {
      chain_into [[lindex $tiles [expr {$index + 1}]] findITerm "scan_in\[$chain\]"] $from
    }
  }

  # The last tile's chain reaches scan_out through the RTL's scan_en gate,
  # which stays as synthesized. Rewiring the port here would bypass it.
  set last [output_net [lindex $tiles 7] "scan_out\[$chain\]"]
  set gates 0
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal] && [string match "AND2*" [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates != 1} {
    utl::error FLW 945 "scan chain $chain: u_tile7's scan_out drives $gates scan_en gates"
  }

  utl::info FLW 944 "scan chain $chain: $strip_count strip flops, 8 tiles, $turn_count turn flops"
}

global_connect
