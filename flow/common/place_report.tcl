#------------------------------------------------------------------------------
# place_report.tcl  Timing, cells and utilization after placement
#------------------------------------------------------------------------------

#==============================================================================
# Load at the slow corner
#==============================================================================
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set folder $::env(REPORT_DIR)
file mkdir $folder
set mode $::env(MODE)

#==============================================================================
# Timing
#==============================================================================
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > $folder/place_setup_paths_$mode.txt
report_checks -path_delay min -group_path_count 10 > $folder/place_hold_paths_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $folder/place_electrical_$mode.txt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]

#==============================================================================
# Cells and area
#==============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict incr counts $flavor
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
  if {[string match DFF* $name]} {
    incr flops
  }
}

# Utilization as the plan defines it: cells over the core less macros and halos
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 1.08}]
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set halo_area [expr {$halo_area + ($width + $halo) * ($height + 2 * $halo)}]
  }
}
set free_area [expr {$core_area - $halo_area}]

set summary [open $folder/place_summary_$mode.txt w]
puts $summary [format "%-22s %s" mode $mode]
puts $summary [format "%-22s %s" level [$block getName]]
puts $summary [format "%-22s %.1f x %.1f um" outline \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" "scan flops" $scan_flops]
puts $summary [format "%-22s %d" "plain flops" $flops]
puts $summary [format "%-22s %.1f um2" "cell area" $cell_area]
puts $summary [format "%-22s %.1f um2" "macro area" $macro_area]
puts $summary [format "%-22s %.1f%%" utilization [expr {100.0 * $cell_area / $free_area}]]
puts $summary [format "%-22s %.1f%%" "SLVT share" [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
puts $summary [format "%-22s %.1f ps" "setup WNS" $setup_wns]
puts $summary [format "%-22s %.1f ps" "setup TNS" $setup_tns]
puts $summary [format "%-22s %.1f ps" "hold WNS" $hold_wns]
close $summary
