#------------------------------------------------------------------------------
# synth.tcl  Synthesis of one level to a gate netlist
#------------------------------------------------------------------------------

# Words are key=value pairs from the make include; lists are space separated.
foreach word $argv {
  set at [string first = $word]
  set setting([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {top rtl libs macro_libs sdc netlist stages reports} {
  if {![info exists setting($key)]} {
    puts stderr "synth.tcl: missing $key=..."
    exit 2
  }
}
foreach {key default} {include {} blackbox {} dont_use {} threads 4 effort medium leak_price 0.04} {
  if {![info exists setting($key)]} { set setting($key) $default }
}

#---- Libraries
set_thread_count $setting(threads)

# Standard cells first, since the first file sets the time unit; macros last.
foreach lib $setting(libs) {
  read_liberty $lib
}
foreach lib $setting(macro_libs) {
  read_liberty $lib
}
set_dont_use $setting(dont_use)

# The leakiest flavor costs more area so that SLVT stays under its cap.
set_layout_estimate -figures [list leak_price $setting(leak_price)]

#---- Sources and design rules
set rtl_options [list -top $setting(top)]
foreach folder $setting(include) {
  lappend rtl_options -include $folder
}
foreach module $setting(blackbox) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$setting(rtl)

# Registers must pair by name and polarity with the RTL for sign-off's checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

#---- Constraints
read_sdc -read_dir /opt/signoff $setting(sdc)

# Port budgets count from the mean register arrival, not from the clock port,
# so the tree is taken as ideal here.
set_clock_latency 0 [all_clocks]

# An always-enabled gate would be removed, so every instantiated one (the
# clock_gate wrapper's u_icg) is held.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

#---- Build
file mkdir $setting(reports)
synthesize -effort $setting(effort) -stages $setting(stages)

#---- Reports
report_results > $setting(reports)/synth_results.txt
report_cell_usage -flat > $setting(reports)/synth_cells.txt
report_checks -path_count 20 > $setting(reports)/synth_paths.txt
report_check_types -violators > $setting(reports)/synth_limits.txt

# Threshold-voltage share by cell count; the specification caps SLVT.
set flavors [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    dict incr flavors $flavor
  } else {
    dict incr flavors other
  }
  incr total
}
set share [open $setting(reports)/synth_vt.txt w]
puts $share [format "%-8s %8s %7s" flavor cells share]
dict for {flavor count} $flavors {
  puts $share [format "%-8s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $share [format "%-8s %8d" total $total]
close $share

write_netlist $setting(netlist)
