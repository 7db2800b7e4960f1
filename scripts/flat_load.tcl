# ----------------------------------------------------------------------
# flat_load.tcl    Flat detector with parasitics at one corner
# ----------------------------------------------------------------------

proc input_error {message} {
  puts "ERROR  $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set repository [file normalize [file join [file dirname [info script]] ..]]
set started    [clock seconds]

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
set tile_results $repository/build/sd_tile/results/asap7/sd_tile/base
set top_results  $repository/build/sd_top/results/asap7/sd_top/base

set corner       [setting FLAT_CORNER       slow]
set mode         [setting FLAT_MODE         func]
set top_netlist  [setting FLAT_TOP_NETLIST  $top_results/6_final.v]
set top_spef     [setting FLAT_TOP_SPEF     $top_results/6_final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST $tile_results/6_final.v]
set tile_spef    [setting FLAT_TILE_SPEF    $tile_results/6_final.spef]
set platform     [setting PLATFORM_DIR      [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

if {$corner ni {slow fast}} {
  input_error "corner $corner is neither slow nor fast"
}
if {$mode ni {func shift}} {
  input_error "mode $mode is neither func nor shift"
}

# A top SPEF named none leaves the top without parasitics, which serves
# only to develop on a top that is not routed yet.
set top_parasitics [expr {$top_spef ne "none"}]
set inputs [list $top_netlist $tile_netlist $tile_spef]
if {$top_parasitics} {
  lappend inputs $top_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    input_error "cannot read $path"
  }
}

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------
# The lists are those of the platform for LVT and SLVT, at SS or FF. One
# corner is loaded per session, because with several the clock latencies
# that the port budgets refer to mix corners.
set process [dict get {slow SS fast FF} $corner]
set library $platform/lib/NLDM

# OpenSTA passes no clock through a clock gate whose SE is held at 1 while
# its falling clock arc carries a when condition, so in shift mode every
# gated register would lose its clock. The SEQ libraries are read from a
# copy without that condition, as sign-off reads them.
proc ungated_copy {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    input_error "no clock gate condition found in $path"
  }
  set channel [file tempfile copy]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

foreach threshold {LVT SLVT} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz
                 OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib
                 SIMPLE_%_nldm_211120.lib.gz} {
    set path $library/asap7sc7p5t_[string map [list % ${threshold}_$process] $group]
    if {![file readable $path]} {
      input_error "cannot read $path"
    }
    if {[string match SEQ_* $group]} {
      set copy [ungated_copy $path]
      read_liberty $copy
      file delete $copy
    } else {
      read_liberty $path
    }
  }
}

# The SRAM macros have one typical view, which serves both corners.
foreach macro {fakeram_256x64 fakeram7_128x64} {
  if {![file readable $library/$macro.lib]} {
    input_error "cannot read $library/$macro.lib"
  }
  read_liberty $library/$macro.lib
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design sd_top} message]} {
  input_error "sd_top does not link: $message"
}

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set tile [get_cells -quiet u_tile$index]
  if {![llength $tile] || [get_property $tile ref_name] ne "sd_tile" || ![llength [get_cells -quiet u_tile$index/*]]} {
    input_error "u_tile$index is not an sd_tile instance with a netlist"
  }
  lappend tiles u_tile$index
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# OpenSTA joins the networks of the top and of a tile at the tile pin,
# so a ring net is timed whole only where both sides are annotated.
if {$top_parasitics} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# A driver without a load (a dummy clock load, an unused SRAM output)
# has no parasitics and needs none.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    input_error "driver $name of the annotation report is not in the netlist"
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set loaded 1
      break
    }
  }
  $pins finish
  return $loaded
}

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> listed partial]} {
  input_error "report_parasitic_annotation gave an unreadable report"
}

set missing_tile 0
set missing_top  0
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  if {![has_load $name]} continue
  if {[regexp {^u_tile[0-7]/} $name]} {
    incr missing_tile
  } else {
    incr missing_top
  }
}

puts [format "annotation  %d drivers without parasitics (%d in tiles, %d in the top), %d partly annotated" \
        [expr {$missing_tile + $missing_top}] $missing_tile $missing_top $partial]
if {$missing_tile} {
  input_error "$missing_tile tile drivers have no parasitics"
}
if {$top_parasitics && ($missing_top || $partial)} {
  input_error "the top is not fully annotated"
}
if {!$top_parasitics} {
  puts "note: no top SPEF, so top nets and ring nets are timed without wires"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The SDC is read as sign-off reads it, so the flow settings that free the
# scan controls in func mode and add hold margins are dropped.
unset -nocomplain ::env(SCAN_CONTROLS_FREE) ::env(SRAM_HOLD_MARGIN)
set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1

# Sign-off times the top with the tiles and SRAMs as Liberty blocks, and
# at_mean_arrival leaves blocks out, so the port budgets count from the
# mean over the top's own registers. The clock pins of the tiles and SRAMs
# are disabled while the SDC is read, so that it picks the same register
# here rather than one among the tiles.
set block_clock_pins [get_pins [lmap tile $tiles { string cat $tile/clk }]]
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
lappend block_clock_pins {*}[get_pins -of_objects $sram_cells -filter "direction == input && is_clock"]
if {[llength $block_clock_pins] != [llength $tiles] + 4} {
  input_error "expected the clock pins of [llength $tiles] tiles and four SRAMs, found [llength $block_clock_pins]"
}

set_disable_timing $block_clock_pins
read_sdc [setting FLAT_SDC $repository/constraints/sd_top.sdc]
unset_disable_timing $block_clock_pins
set_propagated_clock [all_clocks]

# Reference register of the port budgets
set references [array names ::clock_arrival::chosen clk,*]
if {[llength $references] != 1} {
  input_error "the SDC chose [llength $references] reference registers for the port budgets, expected one"
}
set reference [string range [lindex $references 0] 4 end]
set reference_pin [get_pins $reference]
set reference_cell [get_cells -of_objects $reference_pin]
if {[regexp {^u_tile[0-7]/} $reference] || [string match fakeram* [get_property $reference_cell ref_name]]} {
  input_error "the port budgets refer to $reference, which is not a register of the top"
}
puts [format "reference   %s %s %s, clock at %.1f ps" $corner $mode $reference \
        [expr {([get_property $reference_pin arrival_min_rise] + [get_property $reference_pin arrival_max_rise]) / 2}]]

puts [format "loaded      %s %s in %d s" $corner $mode [expr {[clock seconds] - $started}]]
