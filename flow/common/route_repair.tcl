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
# on their nets. The cases are lifted while the limits are repaired, with
# a level's slew margin (percent), since routing after this repair moves
# the slews by a few ps.
set held [get_ports -quiet {scan_en test_mode}]
if {[llength $held]} {
  unset_case_analysis $held
  extract_parasitics -for_timing -ext_model_file $::extraction_rules
  repair_design -slew_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 $held
}

#==============================================================================
# Repair rounds on extracted wires
#==============================================================================
source flow/common/port_buffers.tcl
keep_port_nets
source $::env(REPAIR_HOOK)

#==============================================================================
# Hold misses left by the rounds
#==============================================================================
# The rounds keep setup slack in hand and can leave a port path short of
# hold at FF while SS setup still has room (RSZ-0064). Each such register
# gets the first of these edits that reaches the hold margin with setup at
# its margin, else the one that leaves the larger of the two shortfalls
# smallest: a slower flavor of the gate that drives its data pin alone, a
# buffer ahead of the pin, another size or flavor of its flop, or some of
# these together. An SLVT flop needs less setup at SS, which leaves room for
# the buffer; a slower driver adds less delay than a buffer, for paths whose
# window between setup at SS and hold at FF is narrower than a buffer.
proc slower_flavors {master} {
  switch -glob -- $master {
    *_75t_SL { return [list [string map {_75t_SL _75t_L} $master] [string map {_75t_SL _75t_R} $master]] }
    *_75t_L  { return [list [string map {_75t_L _75t_R} $master]] }
    default  { return {} }
  }
}

proc try_hold_edit {pin buffers flops setup_margin hold_margin} {
  set name     [get_full_name $pin]
  set register [get_cells -of $pin]
  set master   [get_property $register ref_name]
  set before   [get_property $pin slack_min]

  # The gate that drives the data pin and nothing else
  set driver {}
  set driver_master {}
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 1} {
    set driving [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driving] == 1} {
      set driver [get_cells -of $driving]
      set driver_master [get_property $driver ref_name]
      if {[get_property $driver is_sequential] || [string match *BUF* $driver_master]} {
        set driver {}
      }
    }
  }
  set drivers [list $driver_master]
  if {$driver ne ""} {
    lappend drivers {*}[slower_flavors $driver_master]
  }

  set flop_choices [list $master]
  if {[string match SDFH* $master]} {
    lappend flop_choices {*}$flops
  }
  set edits {}
  foreach flop $flop_choices {
    foreach gate $drivers {
      foreach buffer [linsert $buffers 0 {}] {
        if {$flop eq $master && $gate eq $driver_master && $buffer eq ""} continue
        lappend edits [list $flop $buffer $gate]
      }
    }
  }

  # Each edit is scored by the smaller of its setup and hold slacks over
  # their margins; the first that meets both is taken, else the best, and
  # none unless it beats the register as it stands.
  set best {}
  set best_score [expr {min([get_property $pin slack_max] - $setup_margin, $before - $hold_margin)}]
  foreach edit $edits {
    lassign $edit flop buffer gate
    replace_cell $register $flop
    if {$driver ne ""} {
      replace_cell $driver $gate
    }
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
    if {$driver ne ""} {
      replace_cell $driver $driver_master
    }
    set score [expr {min($setup - $setup_margin, $hold - $hold_margin)}]
    if {$score > $best_score} {
      set best $edit
      set best_score $score
    }
    if {$score >= 0} {
      break
    }
  }

  if {[llength $best]} {
    lassign $best flop buffer gate
    replace_cell $register $flop
    if {$driver ne ""} {
      replace_cell $driver $gate
    }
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
global_route -start_incremental

# Every data input meets a buffer first; the rounds kept the port nets.
buffer_bare_inputs

set short_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $::env(HOLD_MARGIN)] {
  lappend short_ends [get_full_name [get_property $path endpoint]]
}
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
# Flavor trims on the routed wires
#==============================================================================
# The edits above are judged on wires estimated before routing, and routing
# moves a port path by a few ps either way. Each endpoint still short of
# setup or hold on the extracted wires gets the flavors of its flop and of
# the gate that drives its data pin alone that leave the smaller shortfall,
# counting the flop's own outputs too. Flavors share a footprint and pins,
# so no wire changes.
proc flavor_choices {master} {
  if {![regexp {^(.*)_75t_(SL|L|R)$} $master -> base]} {
    return [list $master]
  }
  set choices {}
  foreach flavor {SL L R} {
    if {[llength [get_lib_cells -quiet */${base}_75t_$flavor]]} {
      lappend choices ${base}_75t_$flavor
    }
  }
  return $choices
}

proc pins_score {pins} {
  set score 1e9
  foreach pin $pins {
    foreach side {slack_max slack_min} {
      set slack [get_property $pin $side]
      if {$slack ne "" && $slack < $score} {
        set score $slack
      }
    }
  }
  return $score
}

proc trim_flavors {pin} {
  set register [get_cells -of $pin]
  set cells {}
  set judged [list $pin]
  if {[string match SDFH* [get_property $register ref_name]]} {
    lappend cells $register
    lappend judged {*}[get_pins -of_objects $register -filter "direction == output"]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 1} {
    set driving [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driving] == 1 && ![get_property [get_cells -of $driving] is_sequential]} {
      lappend cells [get_cells -of $driving]
    }
  }
  if {![llength $cells]} {
    return {}
  }
  set masters [lmap cell $cells {get_property $cell ref_name}]
  set combos {{}}
  foreach master $masters {
    set next {}
    foreach combo $combos {
      foreach choice [flavor_choices $master] {
        lappend next [concat $combo [list $choice]]
      }
    }
    set combos $next
  }
  set best $masters
  set best_score [pins_score $judged]
  foreach combo $combos {
    foreach cell $cells choice $combo {
      replace_cell $cell $choice
    }
    set score [pins_score $judged]
    if {$score > $best_score} {
      set best $combo
      set best_score $score
    }
  }
  foreach cell $cells choice $best {
    replace_cell $cell $choice
  }
  return [list $best [format %.1f $best_score]]
}

extract_parasitics -for_timing -ext_model_file $::extraction_rules
set trim_ends {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    if {$name ni $trim_ends} {
      lappend trim_ends $name
    }
  }
}
foreach name $trim_ends {
  # Output ports end paths too, with no flop or gate of their own to trim
  if {![llength [get_pins -quiet $name]]} continue
  puts "flavor trim at $name: [trim_flavors [get_pins $name]]"
}

#==============================================================================
# Fillers, supplies and checks
#==============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
drt::check_drc -output_file $::env(DRC_REPORT)
write_db $::env(OUTPUT_ODB)
