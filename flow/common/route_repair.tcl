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

#---- Flavor trim along the worst setup paths
# The endpoint trim further down passes over a gate with several loads, such
# as a buffer on a reset pin's net, and over the register that starts a path.
# A gate's output pin carries the worst slack of every path through it, at
# SS and FF, so each gate on a path still short of setup takes the flavor
# that leaves the least shortfall there, with hold judged against its margin.
# A register is judged at its data inputs and outputs alike. This trim runs
# ahead of the clock lag below, so that a lag is spent only where flavors
# fall short, and again on the routed wires. PATH_TRIM=0 leaves it out.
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

# Sizes are tried only ahead of routing, where legalisation follows. A new
# size loads the gates ahead of it, so their outputs are judged too.
proc size_choices {master} {
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$} $master -> function]} {
    return [flavor_choices $master]
  }
  return [lsort -unique [lmap cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_*] \
    {get_property $cell name}]]
}

proc output_score {cell hold_margin {upstream 0}} {
  set score 1e9
  set judged [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
    set judged [get_pins -of_objects $cell -filter "is_register_clock == 0"]
  }
  if {$upstream} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend judged {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      }
    }
  }
  foreach pin $judged {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup ne "" && $setup < $score} {
      set score $setup
    }
    if {$hold ne "" && $hold - $hold_margin < $score} {
      set score [expr {$hold - $hold_margin}]
    }
  }
  return $score
}

# The gates are listed before any is changed, since a change drops the paths.
proc trim_paths {hold_margin dont_use sizes} {
  set path_trimmed {}
  for {set pass 0} {$pass < 2} {incr pass} {
    set path_cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        if {[get_property $pin is_clock]} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$name ni $path_trimmed} {
          lappend path_trimmed $name
          lappend path_cells $cell
        }
      }
    }
    foreach cell $path_cells {
      set name   [get_full_name $cell]
      set master [get_property $cell ref_name]
      set best   $master
      set best_score [output_score $cell $hold_margin $sizes]
      set choices    [expr {$sizes ? [size_choices $master] : [flavor_choices $master]}]
      foreach choice $choices {
        if {$choice eq $master} continue
        set barred 0
        # Scan flops are barred from synthesis only, and stand in the netlist
        foreach pattern $dont_use {
          if {[string match $pattern $choice] && ![string match $pattern $master]} {
            set barred 1
          }
        }
        if {$barred} continue
        replace_cell $cell $choice
        set score [output_score $cell $hold_margin $sizes]
        if {$score > $best_score} {
          set best $choice
          set best_score $score
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        puts "path trim at $name: $master -> $best [format %.1f $best_score]"
      }
    }
  }
}

if {[info exists ::env(PATH_TRIM)] && $::env(PATH_TRIM)} {
  trim_paths $::env(HOLD_MARGIN) $::env(DONT_USE_CELLS) 1
}

#---- Clock lag on input-port registers
# A register that takes a port input can sit on a branch of the tree that is
# early at SS against the mean arrival that the port delays count from. Where
# its data pin is still short of setup, a buffer ahead of its clock pin lends
# it time, if hold at its data pin and the paths that it starts keep their
# margins. CLOCK_LAG=0 leaves this out.
proc register_slacks {register} {
  set setup 1e9
  set hold  1e9
  foreach pin [get_pins -of_objects $register -filter "is_register_clock == 0"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold} {
      set hold $slack
    }
  }
  return [list $setup $hold]
}

if {[info exists ::env(CLOCK_LAG)] && $::env(CLOCK_LAG)} {
  set lag_registers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(SETUP_MARGIN)] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    set register [get_cells -of_objects [get_property $path endpoint]]
    if {![llength [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"]]} continue
    lappend lag_registers $register
  }
  # The shortest lag that meets the setup margin is taken, else the longest
  # that keeps the hold margin. Hold is never traded below its margin, and a
  # port register's clock stays within four fifths of sign-off's port skew
  # bound (5% of the period) of the mean arrival at every corner.
  # Latencies and means as the port budgets take them (the SDC's helper):
  # midway between early and late, for each corner.
  set lag_bound [expr {0.8 * 0.05 * [sta::time_sta_ui [[get_clocks clk] period]]}]
  set lag_means [dict map {corner pins} [::clock_arrival::sinks clk] {::clock_arrival::mean $pins}]
  puts [format "clock lag bound %.1f, means %s" $lag_bound $lag_means]
  proc lag_offset {pin means} {
    set offset -1e9
    dict for {corner mean} $means {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first "(clk ^) r " $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + 10}] end] %f:%f early late] == 2} {
        set offset [expr {max($offset, ($early + $late) / 2 - $mean)}]
      }
    }
    return $offset
  }
  foreach register $lag_registers {
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
    lassign [register_slacks $register] before before_hold
    set best       {}
    set best_setup $before
    foreach buffer {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
      set inserted [insert_buffer -buffer_cell $buffer -load_pins $clock_pin \
        -buffer_name clock_lag -net_name clock_lag]
      lassign [register_slacks $register] setup hold
      set late [lag_offset $clock_pin $lag_means]
      remove_buffers [get_full_name $inserted]
      puts [format "  %s %s: setup %.1f hold %.1f clock %+.1f" [get_full_name $register] $buffer \
        $setup $hold $late]
      if {$late > $lag_bound} continue
      # Hold is judged to the 0.1 ps that the reports give
      if {$hold < $::env(HOLD_MARGIN) - 0.05 || $setup <= $best_setup} continue
      set best       $buffer
      set best_setup $setup
      if {$setup >= $::env(SETUP_MARGIN)} break
    }
    if {[llength $best]} {
      insert_buffer -buffer_cell $best -load_pins $clock_pin -buffer_name clock_lag -net_name clock_lag
    }
    puts "clock lag at [get_full_name $register]: [expr {[llength $best] ? $best : {none}}]\
      [format %.1f $before] -> [format %.1f $best_setup]"
  }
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
# Flavor trim along the worst setup paths, on the routed wires
#==============================================================================
if {[info exists ::env(PATH_TRIM)] && $::env(PATH_TRIM)} {
  trim_paths $::env(HOLD_MARGIN) $::env(DONT_USE_CELLS) 0
}

#==============================================================================
# Fillers, supplies and checks
#==============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
drt::check_drc -output_file $::env(DRC_REPORT)
write_db $::env(OUTPUT_ODB)
