# ----------------------------------------------------------------------
# clock_balance.tcl    Delay stages on the strip's early clock branches
# ----------------------------------------------------------------------

# The tree builder hangs each clock gate's subtree on the strip tree with
# its own guess of that subtree's latency. The guesses differ, so whole
# gated branches arrive apart (the configuration registers 83 ps before
# the latest QR gates at SS in run signoff_02), although each branch is
# tight in itself. Branches whose earliest register is more than
# STRIP_CLOCK_WINDOW before the strip's latest register get whole buffer
# stages ahead of their driver, as high in the tree as the branch's
# latest register allows.
set block [ord::get_db_block]
set db    [ord::get_db]
set ::balance_master [$db findMaster BUFx12f_ASAP7_75t_L]
set window_ps [expr {[info exists ::env(STRIP_CLOCK_WINDOW)] ? $::env(STRIP_CLOCK_WINDOW) : 35.0}]
set rounds    4

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Strip clock tree
# ----------------------------------------------------------------------
# Each node is an instance that drives a clock net (a buffer or a clock
# gate), with its clock input. The walk stops at the hand-built strip
# run, whose buffers are named clk_*.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc strip_tree {} {
  set block [ord::get_db_block]
  set ::balance_parent  [dict create]
  set ::balance_sinks   [dict create]
  set ::balance_pins    [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(u_tile[0-7]|u_turn)/} $name] || [string match scan_lockup_turn_* $name]} continue
    set arrival [expr {[get_property $pin arrival_max_rise] * 1.0}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 967 "clock sink $name has no instance pin"
    }
    set net [$iterm getNet]
    set child ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match clk_* [$inst getName]]} break
      if {$child eq ""} {
        dict lappend ::balance_sinks [$inst getName] $arrival
        dict lappend ::balance_pins  [$inst getName] [list $arrival $iterm]
      } elseif {![dict exists $::balance_parent $child]} {
        dict set ::balance_parent $child [$inst getName]
      }
      set child [$inst getName]
      set input [clock_input $inst]
      if {$input eq ""} break
      set net [$input getNet]
    }
    if {$child ne "" && ![dict exists $::balance_parent $child]} {
      dict set ::balance_parent $child ""
    }
  }

  # Earliest and latest register under each node
  set ::balance_span [dict create]
  dict for {node arrivals} $::balance_sinks {
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set walk $node
    while {$walk ne ""} {
      if {[dict exists $::balance_span $walk]} {
        lassign [dict get $::balance_span $walk] old_low old_high
        set low  [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set ::balance_span $walk [list $low $high]
      set walk [dict get $::balance_parent $walk]
    }
  }
  set ::balance_children [dict create]
  dict for {node parent} $::balance_parent {
    dict lappend ::balance_children $parent $node
  }
}

proc stage_delay {} {
  # One BUFx12f stage driving the next, at the slow corner
  return 17.0
}

# Buffers ahead of a clock input pin, spread from the feeding driver
# towards the pin's instance
proc insert_stages {input count round} {
  set block [ord::get_db_block]
  set feed  [$input getNet]
  lassign [[$input getInst] getLocation] to_x to_y
  lassign [[[$feed getFirstOutput] getInst] getLocation] from_x from_y
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {round($from_x + ($to_x - $from_x) * $fraction)}]
    set y [expr {round($from_y + ($to_y - $from_y) * $fraction)}]
    set stage_name "clk_balance_${round}_[incr ::balance_count]"
    set stage [odb::dbInst_create $block $::balance_master $stage_name]
    set net   [odb::dbNet_create $block "${stage_name}_clk"]
    $net setSigType CLOCK
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $net
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set feed $net
  }
  $input disconnect
  $input connect $feed
}

# Top-down: a node takes stages while its earliest register is below the
# floor and its latest stays at or under the strip's latest. A register
# left early under a node that cannot move, such as an SRAM beside late
# registers, gets its stages on its own clock pin.
proc balance_node {node above floor ceiling round} {
  set block [ord::get_db_block]
  if {$node in $::port_gates} {
    set floor [expr {$floor - $::port_early_ps}]
  }
  lassign [dict get $::balance_span $node] low high
  set step [stage_delay]
  set need [expr {$floor - $low - $above}]
  set room [expr {$ceiling - $high - $above}]
  set count [expr {min(int(floor($room / $step)), int(round($need / $step)))}]
  if {$count > 0} {
    insert_stages [clock_input [$block findInst $node]] $count $round
    lappend ::balance_log [format "%-60s %2d stages  %6.1f to %6.1f ps" $node $count $low $high]
    set above [expr {$above + $count * $step}]
  }
  if {[dict exists $::balance_children $node]} {
    foreach child [dict get $::balance_children $node] {
      balance_node $child $above $floor $ceiling $round
    }
  }
  if {[dict exists $::balance_pins $node]} {
    set early {}
    foreach entry [dict get $::balance_pins $node] {
      lassign $entry arrival iterm
      set count [expr {int(round(($floor - $arrival - $above) / $step))}]
      if {$count > 0} {
        lappend early [list $iterm $count $arrival]
      }
    }
    if {[llength $early] <= 2} {
      foreach entry $early {
        lassign $entry iterm count arrival
        insert_stages $iterm $count $round
        lappend ::balance_log [format "%-60s %2d stages  %6.1f ps" \
          "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $count $arrival]
      }
    }
  }
}

proc strip_spread {} {
  set low 1e9
  set high -1e9
  dict for {node span} $::balance_span {
    if {[dict get $::balance_parent $node] ne ""} continue
    lassign $span node_low node_high
    set low  [expr {min($low, $node_low)}]
    set high [expr {max($high, $node_high)}]
  }
  list $low $high
}

# ----------------------------------------------------------------------
# Input port registers
# ----------------------------------------------------------------------
# The input stream's registers take hold against the mean arrival with
# the modem's data launched at once, so each register that is clocked
# late needs buffers on its data pin. Their clock gate hangs straight on
# the strip root and is balanced to a floor STRIP_PORT_EARLY below the
# others'.
set ::port_early_ps [expr {[info exists ::env(STRIP_PORT_EARLY)] ? $::env(STRIP_PORT_EARLY) : 25.0}]
set ::port_gates {u_stream_in/u_beat_gate/u_icg}
# The latest register and the floor are read before the gate moves, since
# its long new wire loads the root until the first stage stands by it.
estimate_parasitics -placement
strip_tree
lassign [strip_spread] low ceiling
set floor [expr {$ceiling - $window_ps}]

# Tree buffers that fed only the moved gate are removed.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne [$::balance_master getName]} break
    set name [$inst getName]
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    utl::info FLW 968 "removed $name, which fed only the moved gate"
    set net $feed
  }
}

set strip_root [[[$block findInst clkbuf_0_clk] findITerm A] getNet]
foreach name $::port_gates {
  set input [clock_input [$block findInst $name]]
  set old   [$input getNet]
  $input disconnect
  $input connect $strip_root
  drop_unloaded $old
}

# ----------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------
set ::balance_count 0
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  strip_tree
  lassign [strip_spread] low high
  utl::info FLW 964 [format "strip clock before round %d: %.1f to %.1f ps, floor %.1f, ceiling %.1f" $round $low $high $floor $ceiling]
  set ::balance_log {}
  foreach root [dict get $::balance_children ""] {
    balance_node $root 0.0 $floor $ceiling $round
  }
  foreach line $::balance_log {
    utl::info FLW 965 $line
  }
  if {[llength $::balance_log] == 0} break
}

detailed_placement
estimate_parasitics -placement
strip_tree
lassign [strip_spread] low high
utl::info FLW 966 [format "strip clock balanced with %d stages: %.1f to %.1f ps" $::balance_count $low $high]
