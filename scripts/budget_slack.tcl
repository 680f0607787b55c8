#------------------------------------------------------------------------------
# budget_slack.tcl  Worst flat slack at each port and partition boundary
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

#==============================================================================
# Constraints
#==============================================================================
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A slack on nets without parasitics would read as a layout figure, so the
# session stops without a report.
set unannotated [unannotated_nets]
if {[llength $unannotated]} {
  error "[llength $unannotated] nets without parasitics, first [lrange $unannotated 0 4]"
}

set mode        $::env(MODE)
set corner      $::env(CORNER)
set sides       {setup max hold min}
set group_paths 100000

proc level_of {name} {
  foreach {instance module spef} $::flat_copies {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  return $::env(TOP)
}

proc path_line {path} {
  format "%.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

#==============================================================================
# Ports
#==============================================================================
# Outputs are endpoints, so one search gives each its worst path. Inputs
# need a search each.
set port_rows {}
foreach {check side} $sides {
  if {$check ni $::env(CHECKS)} continue

  set worst_at {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay $side \
                  -group_path_count $group_paths -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst_at $name] ||
        [get_property $path slack] < [get_property [dict get $worst_at $name] slack]} {
      dict set worst_at $name $path
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $worst_at $name]} {
      lappend port_rows "port $check output $name [path_line [dict get $worst_at $name]]"
    } else {
      lappend port_rows "port $check output $name none"
    }
  }

  foreach port [all_inputs] {
    set name [get_full_name $port]
    set worst [worst_of [find_timing_paths -from $port -path_delay $side]]
    if {$worst ne ""} {
      lappend port_rows "port $check input $name [path_line $worst]"
    } else {
      lappend port_rows "port $check input $name none"
    }
  }
}

#==============================================================================
# Partition boundaries
#==============================================================================
# The pins of each partition copy are taken one bus at a time. Every path
# through a bus is sorted by the levels of its two ends, and the worst of
# each pair of levels is kept. Paths that start or end at a top port belong
# to the port rows.
set boundary {}
foreach {check side} $sides {
  if {$check ni $::env(CHECKS)} continue
  foreach {instance module spef} $::flat_copies {
    set buses {}
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      if {[get_property $pin clocks] ne ""} continue
      set bus [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
      dict lappend buses [list $bus [get_property $pin direction]] $pin
    }
    dict for {key pins} $buses {
      lassign $key bus direction
      foreach path [find_timing_paths -through $pins -path_delay $side \
                      -group_path_count $group_paths -endpoint_path_count 1] {
        set from [level_of [get_full_name [get_property $path startpoint]]]
        set to [level_of [get_full_name [get_property $path endpoint]]]
        if {$from eq "port" || $to eq "port" || $from eq $to} continue
        set entry [list $check $instance $bus $direction $from $to]
        if {![dict exists $boundary $entry] ||
            [get_property $path slack] < [get_property [dict get $boundary $entry] slack]} {
          dict set boundary $entry $path
        }
      }
    }
  }
}

#==============================================================================
# Report
#==============================================================================
set report [open $::env(REPORT) w]
puts $report "Budget slack, mode $mode, corner $corner"
puts $report ""
puts $report "Inputs"
puts $report [format "  %-10s %-10s %s" $::env(TOP) $::env(TOP) $::env(TOP_NETLIST)]
puts $report [format "  %-10s %-10s %s" "" "" $::env(TOP_SPEF)]
foreach {instance module spef} $::flat_copies {
  puts $report [format "  %-10s %-10s %s" $instance $module $spef]
}
puts $report "  constraints $::env(SDC_FILE)"
puts $report ""
puts $report "Slack in ps, then the worst path's startpoint and endpoint."
puts $report ""
foreach {instance module spef} $::flat_copies {
  puts $report "copy $instance $module"
}
foreach row $port_rows {
  puts $report $row
}
dict for {key path} $boundary {
  puts $report "boundary [join $key] [path_line $path]"
}
puts $report ""
puts $report "END budget slack $mode $corner"
close $report
puts "budget slack $mode $corner: [llength $port_rows] port rows, [dict size $boundary] boundary rows"
