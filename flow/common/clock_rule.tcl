# ----------------------------------------------------------------------
# clock_rule.tcl    Spacing rule of the clock trunk and branches
# ----------------------------------------------------------------------

# The router tapers a ruled net to the default rule at its pins, and its
# own next pass reads those tapered wires as spacing errors. The tree runs
# on M4 and up (MIN_CLK_ROUTING_LAYER), and below that only reaches pins,
# so the rule keeps the default spacing on M1 to M3 and doubles it above.
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M9 *2} -width *1

# Trunk and branch nets are the clock nets that feed another clock net
# through a buffer, inverter or clock gate. Leaf nets keep the default.
set block [ord::get_db_block]
set rule  [$block findNonDefaultRule clock_trunk]
set ruled 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set branch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set branch 1
      }
    }
  }
  if {$branch} {
    $net setNonDefaultRule $rule
    incr ruled
  } else {
    $net setNonDefaultRule NULL
    incr leaves
  }
}
utl::info FLW 955 "clock_trunk rule on $ruled trunk and branch nets, $leaves leaf nets on the default rule"
