# ----------------------------------------------------------------------
# dead_cells.tcl    Cells whose outputs drive nothing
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

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
# DEAD_CELLS_NETLIST is a database (.odb) or a netlist (.v). A netlist
# takes the platform's cells and the LEF files in DEAD_CELLS_LEFS, which
# the top needs for its tiles and SRAMs.
set netlist  [setting DEAD_CELLS_NETLIST ""]
set design   [setting DEAD_CELLS_DESIGN  ""]
set lefs     [setting DEAD_CELLS_LEFS    ""]
set platform [setting PLATFORM_DIR       [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

if {$netlist eq ""} {
  input_error "DEAD_CELLS_NETLIST is not set"
}
if {![file readable $netlist]} {
  input_error "cannot read $netlist"
}

if {[file extension $netlist] eq ".odb"} {
  read_db $netlist
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]] {
    read_lef $lef
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      input_error "cannot read $lef"
    }
    read_lef $lef
  }

  # The top is the one module that no other instantiates
  if {$design eq ""} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set modules {}
    foreach {line name} [regexp -all -inline -line {^module\s+([^\s(]+)} $text] {
      dict set modules $name 1
    }
    foreach {line master} [regexp -all -inline -line {^\s+(\S+)\s+\S+\s*\($} $text] {
      dict unset modules $master
    }
    if {[dict size $modules] != 1} {
      input_error "cannot tell the top module of $netlist, set DEAD_CELLS_DESIGN"
    }
    set design [lindex [dict keys $modules] 0]
  }
  read_verilog $netlist
  link_design $design
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  input_error "no design in $netlist"
}

# ----------------------------------------------------------------------
# Outputs without a load
# ----------------------------------------------------------------------
# A cell is live when one of its outputs reaches an input pin of another
# cell or a port. Fill, tap and decap cells have no output and are not
# counted. Clock tree dummy loads drive nothing by design, so they are
# listed apart.
set checked     0
set dead        {}
set dummy_loads {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }

  set outputs 0
  set live    0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] ni {OUTPUT INOUT}} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set live 1
      break
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst && [$load getIoType] in {INPUT INOUT}} {
        set live 1
        break
      }
    }
    if {$live} {
      break
    }
  }

  if {$outputs == 0} {
    continue
  }
  incr checked
  if {$live} {
    continue
  }

  set name [$inst getName]
  if {[regexp {(^|/)clkload\d+$} $name]} {
    lappend dummy_loads $name
  } else {
    lappend dead [list [string map {\\ {}} $name] [$master getName]]
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
if {$checked == 0} {
  input_error "no cell with an output in $netlist"
}

foreach cell [lsort -index 0 $dead] {
  puts [format "dead   %-60s %s" {*}$cell]
}
# Clock tree dummy loads, as a range when numbered from 0 without a gap
set loads    [lsort -dictionary $dummy_loads]
set numbered {}
for {set index 0} {$index < [llength $loads]} {incr index} {
  lappend numbered clkload$index
}
if {[llength $loads] > 2 && $loads eq $numbered} {
  set loads "clkload0..[lindex $loads end]"
}
puts [string trim "clock tree dummy loads: [llength $dummy_loads] $loads"]
puts [format "%s: %d cells with outputs, %d drive nothing" [$block getName] $checked [llength $dead]]

if {[llength $dead] > 0} {
  puts "FAIL dead cells"
  exit 1
}
puts "PASS dead cells"
