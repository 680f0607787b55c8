#------------------------------------------------------------------------------
# eco_paths.tcl  Worst setup and hold of the paths that the ECO made
#------------------------------------------------------------------------------
# Run in OpenSTA, one mode and corner a session, on the ECO top's final
# netlist and parasitics with the partitions' and sensor's timing views.
# For each register that the ECO added or whose D it moved, the worst slack
# into its D and out of its output, with the path's start and end.
set report [open $::env(REPORT) w]

proc fail {message} {
  global report
  puts $report "FAIL $message"
  close $report
  puts "FAIL $message"
  exit 1
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design brent_vde
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "$::env(SDC_FILE) does not read: [lindex [split $message \n] 0]"
}
set_propagated_clock [all_clocks]

# Registers by their plain names, escapes taken off
set by_name [dict create]
foreach cell [get_cells *] {
  dict lappend by_name [string map {\\ ""} [get_full_name $cell]] $cell
}

set kind [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
puts $report "# $::env(MODE) $::env(CORNER) $::env(CHECK), slack in the constraints' unit (ps)"
foreach register $::env(REGISTERS) {
  set cells [expr {[dict exists $by_name $register] ? [dict get $by_name $register] : {}}]
  if {[llength $cells] != 1} {
    fail "register $register: [llength $cells] cells have that name"
  }
  set name [get_full_name $cells]
  foreach {direction pin} {into D out QN} {
    set pins [get_pins -quiet "$name/$pin"]
    if {![llength $pins]} {
      fail "register $name has no pin $pin"
    }
    if {$direction eq "into"} {
      set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $cells -path_delay $kind -group_path_count 1]
    }
    if {![llength $paths]} {
      puts $report [format "%-4s %-42s %10s  %s" $direction $name "untimed" ""]
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%-4s %-42s %10.4f  %s -> %s" $direction $name $slack $start $end]
  }
}
puts $report "END eco paths"
close $report
