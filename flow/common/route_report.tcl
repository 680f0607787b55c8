#------------------------------------------------------------------------------
# route_report.tcl  Extracted timing and checks after routing
#------------------------------------------------------------------------------

#==============================================================================
# Load at the slow corner
#==============================================================================
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

set folder $::env(REPORT_DIR)
file mkdir $folder

#==============================================================================
# Timing and constraints
#==============================================================================
report_checks -path_delay max -group_path_count 20 > $folder/route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 > $folder/route_hold_paths.txt
check_setup -verbose > $folder/route_check_setup.txt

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

set summary [open $folder/route_summary.txt w]
puts $summary [format "%-22s %.1f" setup_wns_ps [worst_slack -max]]
puts $summary [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $summary [format "%-22s %.1f" hold_wns_ps [worst_slack -min]]
puts $summary [format "%-22s %d" unrouted_nets $unrouted]
puts $summary [format "%-22s %d" unconnected_supplies [llength $unconnected]]
close $summary
