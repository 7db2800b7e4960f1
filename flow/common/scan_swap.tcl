# ----------------------------------------------------------------------
# scan_swap.tcl    Replace every flop by its scan twin
# ----------------------------------------------------------------------

# scan_replace fails on ASAP7, so the swap is done on the database. The
# twins keep CLK, D and QN, and SE goes to scan_en. SI stays open until
# scan_stitch.tcl orders the chains after global placement.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set twins {
  {^DFFHQNx([123])_ASAP7_75t_(.*)$} SDFHx
  {^DFFLQNx([123])_ASAP7_75t_(.*)$} SDFLx
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "DFF*" $master] && ![regexp {^DFF[HL]QNx} $master]} {
    utl::error FLW 901 "$master on [$inst getName] has no scan twin"
  }
  foreach {pattern prefix} $twins {
    if {![regexp $pattern $master -> size flavour]} continue
    set twin [$db findMaster ${prefix}${size}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
      utl::error FLW 902 "no scan twin ${prefix}${size}_ASAP7_75t_${flavour}"
    }

    # The twin has two more pins, which swapMaster refuses, so the flop is
    # rebuilt under its own name.
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend connections [[$iterm getMTerm] getName] $net
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  }
}

utl::info FLW 904 "scan swap: $swapped flops replaced"
