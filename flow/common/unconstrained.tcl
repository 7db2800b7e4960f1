# ----------------------------------------------------------------------
# unconstrained.tcl    Unconstrained endpoints by the timer's own objects
# ----------------------------------------------------------------------

# Writes the timer's report of the unconstrained group to report_file and
# returns the ports and checked pins among its endpoints. Clock pins and
# the inputs of gates whose output drives nothing are in that group too,
# so a cell pin counts only when its Liberty cell checks it against a
# clock (setup or recovery), which takes in D, SI, SE, ENA and latch D.
# An endpoint that the report and the timer do not both name, or that has
# no Liberty port, is an error.
proc unconstrained_endpoints {report_file} {
  set limit 1000000

  report_checks -unconstrained -path_delay max -format end -group_path_count $limit \
    -path_group unconstrained > $report_file
  set stream [open $report_file]
  set lines [split [read $stream] "\n"]
  close $stream

  # Report lines
  set printed {}
  set in_table 0
  foreach line $lines {
    if {[regexp {^-+$} $line]} {
      set in_table 1
      continue
    }
    if {!$in_table} continue
    if {$line eq ""} {
      set in_table 0
      continue
    }
    if {![regexp {^(\S+) .*\sINF\s+\S+\s+INF } $line -> name]} {
      error "unparsed report line: $line"
    }
    lappend printed $name
  }

  # Path ends
  set ends [find_timing_paths -unconstrained -path_delay max -group_path_count $limit \
    -path_group unconstrained]
  if {[llength $ends] >= $limit} {
    error "more than [expr {$limit - 1}] unconstrained endpoints"
  }
  set names {}
  set counted {}
  set checked [dict create]
  foreach end $ends {
    set pin  [get_property $end endpoint]
    set name [get_full_name $pin]
    lappend names $name
    if {[$pin is_top_level_port]} {
      lappend counted $name
      continue
    }
    set port [$pin liberty_port]
    if {$port eq "NULL"} {
      error "endpoint $name has no Liberty port"
    }
    set cell [[$port cell] liberty_cell]
    set key  "[$cell name]/[$port name]"
    if {![dict exists $checked $key]} {
      set check 0
      foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] in {setup recovery} && [[$arcs to] name] eq [$port name]} {
          set check 1
          break
        }
      }
      dict set checked $key $check
    }
    if {[dict get $checked $key]} {
      lappend counted $name
    }
  }

  # Both views of the group must agree
  if {[lsort $printed] ne [lsort $names]} {
    set only_printed [lmap name $printed {expr {$name in $names ? [continue] : $name}}]
    set only_timer   [lmap name $names {expr {$name in $printed ? [continue] : $name}}]
    error "report and timer differ: report only [lrange $only_printed 0 9],\
      timer only [lrange $only_timer 0 9]"
  }
  return [lsort -unique $counted]
}
