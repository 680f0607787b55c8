#------------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across both levels, one mode and corner
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

#==============================================================================
# Constraints
#==============================================================================
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set unannotated [unannotated_nets]

#==============================================================================
# Slack
#==============================================================================
set mode   $::env(MODE)
set corner $::env(CORNER)
set paths  [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
set sides  {setup max hold min}

set failures {}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] nets without parasitics"
}

# Level of an endpoint: the partition copy that holds it, or the top
proc level_of {name} {
  foreach {instance module spef} $::flat_copies {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return $::env(TOP)
}

set rows {}
set level_rows {}
foreach {check side} $sides {
  if {$check ni $::env(CHECKS)} continue
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  lappend rows [format "%-8s %10.1f %12.1f %10d" $check $wns $tns $count]
  if {$wns >= 0} continue
  lappend failures [format "%s WNS %.1f ps" $check $wns]

  # Failing endpoints of each level
  with_output_to_variable text {
    report_checks -path_delay $side -slack_max 0 -group_path_count $count \
      -endpoint_path_count 1 -format end -digits 1
  }
  set worst {}
  set failing {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) .* (-?[0-9.]+) \(VIOLATED\)$} $line -> endpoint slack]} continue
    set level [level_of $endpoint]
    dict incr failing $level
    if {![dict exists $worst $level] || $slack < [dict get $worst $level]} {
      dict set worst $level $slack
    }
  }
  set parsed [tcl::mathop::+ {*}[dict values $failing]]
  if {$parsed != $count} {
    error "$parsed of $count failing $check endpoints read from report_checks"
  }
  dict for {level number} $failing {
    lappend level_rows [format "%-8s %-10s %10.1f %10d" $check $level [dict get $worst $level] $number]
  }
}

#==============================================================================
# Report
#==============================================================================
set report [open $::env(REPORT) w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report ""
puts $report "Inputs"
puts $report [format "  %-10s %-10s %s" $::env(TOP) $::env(TOP) $::env(TOP_NETLIST)]
puts $report [format "  %-10s %-10s %s" "" "" $::env(TOP_SPEF)]
foreach {instance module spef} $::flat_copies {
  puts $report [format "  %-10s %-10s %s" $instance $module $spef]
}
puts $report "  constraints $::env(SDC_FILE)"
puts $report "  $::flat_physical physical cells without a timing view"
puts $report ""
puts $report "Nets with loads and no parasitics: [llength $unannotated]"
foreach name [lrange $unannotated 0 9] {
  puts $report "  $name"
}
puts $report ""
puts $report [format "%-8s %10s %12s %10s" Check "WNS (ps)" "TNS (ps)" Failing]
foreach row $rows {
  puts $report $row
}
if {[llength $level_rows]} {
  puts $report ""
  puts $report "Failing endpoints by level"
  puts $report [format "%-8s %-10s %10s %10s" Check Level "WNS (ps)" Failing]
  foreach row $level_rows {
    puts $report $row
  }
}
close $report

# Worst endpoints in the report, whole paths beside it
foreach {check side} $sides {
  if {$check ni $::env(CHECKS)} continue
  set report [open $::env(REPORT) a]
  puts $report "\nWorst $check endpoints"
  close $report
  report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 >> $::env(REPORT)
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> [file rootname $::env(REPORT)].$check.paths
}

#==============================================================================
# Verdict
#==============================================================================
set report [open $::env(REPORT) a]
if {[llength $failures]} {
  set verdict "FAIL flat timing $mode $corner: [join $failures {, }]"
} else {
  set verdict "PASS flat timing $mode $corner"
}
puts $report "\n$verdict"
close $report
puts $verdict
if {[llength $failures]} {
  exit 1
}
