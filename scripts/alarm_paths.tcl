#------------------------------------------------------------------------------
# alarm_paths.tcl  Flat slack of the droop alarm's paths
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set unannotated [unannotated_nets]
if {[llength $unannotated]} {
  error "[llength $unannotated] nets without parasitics, first [lrange $unannotated 0 4]"
}

proc worst_line {label paths} {
  if {![llength $paths]} {
    error "no timed path for $label"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  format "%-24s %9.1f  %s -> %s" $label [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

#==============================================================================
# Paths
#==============================================================================
# The alarm sets the catch flop asynchronously, and each lane's hold input
# carries the synchronized alarm to its issue gate.
set rows {}
if {"setup" in $::env(CHECKS)} {
  lappend rows [worst_line "alarm to catch flop" \
    [find_timing_paths -from [get_pins u_sensor/alarm] -path_delay max -group_path_count 100]]
}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach {check side} {setup max hold min} {
    if {$check ni $::env(CHECKS)} continue
    lappend rows [worst_line "$lane/hold $check" \
      [find_timing_paths -through [get_pins $lane/hold] -path_delay $side -group_path_count 100]]
  }
}

set report [open $::env(REPORT) w]
puts $report "Alarm paths, mode $::env(MODE), corner $::env(CORNER), slack in ps"
foreach row $rows {
  puts $report $row
}
puts $report "END alarm paths"
close $report
