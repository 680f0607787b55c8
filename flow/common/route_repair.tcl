#------------------------------------------------------------------------------
# route_repair.tcl  Setup, hold and limit repair on a routed level
#------------------------------------------------------------------------------

#==============================================================================
# Both corners, functional mode
#==============================================================================
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
remove_fillers

# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the wires are extracted,
# it picked one up to 15 ps off, and slack at the ports moved by as much.
extract_parasitics -for_timing -ext_model_file $::extraction_rules
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

#==============================================================================
# Scan enable tree
#==============================================================================
# Both modes hold scan_en constant, so no repair sees the slew on its net.
# The case is lifted while the limits are repaired.
set enable [get_ports -quiet scan_en]
if {[llength $enable]} {
  unset_case_analysis $enable
  extract_parasitics -for_timing -ext_model_file $::extraction_rules
  repair_design
  set_case_analysis 0 $enable
}

#==============================================================================
# Repair rounds on extracted wires
#==============================================================================
source $::env(REPAIR_HOOK)

#==============================================================================
# Hold misses left by the rounds
#==============================================================================
# The rounds keep setup slack in hand and can leave a port path short of
# hold at FF while SS setup still has room (RSZ-0064). Each such register
# gets one buffer ahead of its data pin: the first cell below that reaches
# the hold margin with setup at its margin, else the one that gains most
# hold with setup kept at or above zero.
proc try_hold_buffer {pin cells setup_margin hold_margin} {
  set name   [get_full_name $pin]
  set before [get_property $pin slack_min]
  set best   {}
  set gain   0
  foreach cell $cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name hold_port -net_name hold_port]
    if {$buffer eq ""} continue
    set setup [get_property [get_pins $name] slack_max]
    set hold  [get_property [get_pins $name] slack_min]
    remove_buffers [get_full_name $buffer]
    if {$setup >= $setup_margin && $hold >= $hold_margin} {
      set best $cell
      break
    }
    if {$setup >= 0 && $hold - $before > $gain} {
      set best $cell
      set gain [expr {$hold - $before}]
    }
  }
  if {$best ne ""} {
    insert_buffer -buffer_cell $best -load_pins $pin -buffer_name hold_port -net_name hold_port
  }
  return $best
}

extract_parasitics -for_timing -ext_model_file $::extraction_rules
set hold_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}
set short_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $::env(HOLD_MARGIN)] {
  lappend short_ends [get_full_name [get_property $path endpoint]]
}
global_route -start_incremental
foreach name $short_ends {
  if {![llength [get_pins -quiet $name]]} continue
  set cell [try_hold_buffer [get_pins $name] $hold_cells $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)]
  puts "hold buffer at $name: [expr {$cell eq {} ? {none} : $cell}]"
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(DRC_REPORT)

#==============================================================================
# Fillers, supplies and checks
#==============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
drt::check_drc -output_file $::env(DRC_REPORT)
write_db $::env(OUTPUT_ODB)
