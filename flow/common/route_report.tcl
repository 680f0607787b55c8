#------------------------------------------------------------------------------
# route_report.tcl  Extracted timing and checks of a routed level
#------------------------------------------------------------------------------

#==============================================================================
# Load one mode at one corner
#==============================================================================
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The SDC picks the register nearest the mean clock arrival for the port
# delays when it is read, so the wires are extracted first, as sign-off
# does. The second extraction reaches the loads that the SDC sets. Without
# -for_timing the wires reach the timer only through a SPEF file.
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rules

set folder $::env(REPORT_DIR)
set run    $::env(REPORT_RUN)
file mkdir $folder

#==============================================================================
# Timing and constraints
#==============================================================================
report_checks -path_delay max -group_path_count 20 > $folder/${run}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 > $folder/${run}_hold_paths.txt
check_setup -verbose > $folder/${run}_check_setup.txt

set summary [open $folder/${run}_summary.txt w]
puts $summary [format "%-22s %.1f" setup_wns_ps [worst_slack -max]]
puts $summary [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $summary [format "%-22s %.1f" hold_wns_ps [worst_slack -min]]
puts $summary [format "%-22s %.1f" hold_tns_ps [total_negative_slack -min]]

#==============================================================================
# Unrouted nets
#==============================================================================
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $summary [format "%-22s %d" unrouted_nets $unrouted]

#==============================================================================
# Supply nets
#==============================================================================
# The grid check returns 1 when every shape and pin of the net is connected.
set unconnected {}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} connected] || $connected != 1} {
    lappend unconnected $supply
  }
}
puts $summary [format "%-22s %d" unconnected_supplies [llength $unconnected]]
close $summary
