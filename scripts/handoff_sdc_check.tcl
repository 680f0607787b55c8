#------------------------------------------------------------------------------
# handoff_sdc_check.tcl  Worst port slacks under one constraint file
#------------------------------------------------------------------------------
# Run in OpenROAD, one level, mode, corner and constraint file a session.
# With SDC_KIND=handoff the session stands in for the integrator's timer:
# the file may source nothing, and must leave no procedure of the sign-off
# installation behind. With SDC_KIND=project the project's own constraints
# are read as sign-off reads them.
set report [open $::env(REPORT) w]

proc fail {message} {
  global report
  puts $report "FAIL $message"
  close $report
  puts "FAIL $message"
  exit 1
}

#==============================================================================
# Hand-off netlist, views and parasitics
#==============================================================================
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL_TOP)
read_spef $::env(SPEF_FILE)

#==============================================================================
# Constraints
#==============================================================================
set sdc $::env(SDC_FILE)
if {$::env(SDC_KIND) eq "handoff"} {
  rename source ::handoff_source
  proc source {args} {
    error "sources [lindex $args end], which is not handed off"
  }
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read on its own: [lindex [split $message \n] 0]"
  }
  rename source {}
  rename ::handoff_source source
  foreach name {at_mean_arrival mean_clock_arrival} {
    if {[llength [info commands ::$name]]} {
      fail "$sdc defines $name, a procedure of the sign-off installation"
    }
  }
} else {
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: [lindex [split $message \n] 0]"
  }
  set_propagated_clock [all_clocks]
}

#==============================================================================
# Worst slack of each port group
#==============================================================================
# A group is one port or one bus, inputs and outputs apart. Clock ports
# start no data path and are left out.
proc worst {side direction ports} {
  set worst ""
  foreach path [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  regsub {\[[0-9]+\]$} $name {} bus
  dict lappend groups "$direction $bus" $port
}

set count 0
foreach key [lsort [dict keys $groups]] {
  lassign $key direction bus
  set ports [dict get $groups $key]
  set label [expr {$direction eq "from" ? "in" : "out"}]
  puts $report "$label $bus setup [worst max $direction $ports] hold [worst min $direction $ports]"
  incr count
}
if {$count == 0} {
  fail "no port group in $::env(LEVEL_TOP)"
}
puts $report "END $count groups"
close $report
