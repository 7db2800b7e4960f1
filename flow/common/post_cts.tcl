# ----------------------------------------------------------------------
# post_cts.tcl    Port budgets on the built tree, then repair
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Registers on inner tree nets
# ----------------------------------------------------------------------
# The tree builder can hang a register on a net that also feeds leaf
# buffers, where its clock pin sees the slew of the whole net (69 ps at TT
# on u_rotation/busy, against 60). Each such register moves to the output
# of the nearest buffer on its net.
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {![string match BUFx*f_ASAP7_* [[$source getMaster] getName]] ||
      ![string match {clkbuf_*} [$source getName]]} continue

  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUFx*f_ASAP7_* $master]} {
      # Dummy loads have no output net
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend buffers $inst
      }
    } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers] || ![llength $registers]} continue

  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest {}
    set best {}
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set nearest $buffer
      }
    }
    set leaf [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    puts "moved [[$iterm getInst] getName] from [$net getName] to [$leaf getName]"
    incr moved
  }
}
puts "moved $moved registers from inner tree nets"

# Port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# While the RTL still misses setup by far, SKIP_SETUP_REPAIR = 1 repairs
# hold only, because setup repair then runs for long and gains nothing.
if {[env_var_equals SKIP_SETUP_REPAIR 1]} {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
