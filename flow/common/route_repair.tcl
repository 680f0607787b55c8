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
# Scan enable and test mode trees
#==============================================================================
# Both modes hold scan_en and test_mode constant, so no repair sees the slew
# on their nets. The cases are lifted while the limits are repaired.
set held [get_ports -quiet {scan_en test_mode}]
if {[llength $held]} {
  unset_case_analysis $held
  extract_parasitics -for_timing -ext_model_file $::extraction_rules
  repair_design
  set_case_analysis 0 $held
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
# gets the first of these edits that reaches the hold margin with setup at
# its margin, else the one that gains most hold with setup kept at zero or
# more: a buffer ahead of its data pin, another size or flavor of its flop,
# or both. An SLVT flop needs less setup at SS, which leaves room for the
# buffer.
proc try_hold_edit {pin buffers flops setup_margin hold_margin} {
  set name     [get_full_name $pin]
  set register [get_cells -of $pin]
  set master   [get_property $register ref_name]
  set before   [get_property $pin slack_min]
  set edits    {}
  foreach buffer $buffers {
    lappend edits [list $master $buffer]
  }
  if {[string match SDFH* $master]} {
    foreach flop $flops {
      foreach buffer [linsert $buffers 0 {}] {
        lappend edits [list $flop $buffer]
      }
    }
  }

  set best {}
  set gain 0
  foreach edit $edits {
    lassign $edit flop buffer
    replace_cell $register $flop
    set inserted {}
    if {$buffer ne ""} {
      set inserted [insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] \
        -buffer_name hold_port -net_name hold_port]
    }
    set setup [get_property [get_pins $name] slack_max]
    set hold  [get_property [get_pins $name] slack_min]
    if {$inserted ne ""} {
      remove_buffers [get_full_name $inserted]
    }
    replace_cell $register $master
    if {$setup >= $setup_margin && $hold >= $hold_margin} {
      set best $edit
      break
    }
    if {$setup >= 0 && $hold - $before > $gain} {
      set best $edit
      set gain [expr {$hold - $before}]
    }
  }

  if {[llength $best]} {
    lassign $best flop buffer
    replace_cell $register $flop
    if {$buffer ne ""} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] \
        -buffer_name hold_port -net_name hold_port
    }
  }
  return $best
}

extract_parasitics -for_timing -ext_model_file $::extraction_rules
set hold_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}
set hold_flops   {SDFHx1_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_L}
set short_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $::env(HOLD_MARGIN)] {
  lappend short_ends [get_full_name [get_property $path endpoint]]
}
global_route -start_incremental
foreach name $short_ends {
  if {![llength [get_pins -quiet $name]]} continue
  set edit [try_hold_edit [get_pins $name] $hold_buffers $hold_flops $::env(SETUP_MARGIN) \
    $::env(HOLD_MARGIN)]
  puts "hold edit at $name: [expr {[llength $edit] ? $edit : {none}}]"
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
