#------------------------------------------------------------------------------
# clock_insertion.tcl  Insertion delay and skew across both levels
#------------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_load.tcl]

#==============================================================================
# Constraints
#==============================================================================
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set unannotated [unannotated_nets]

#==============================================================================
# Sink latencies
#==============================================================================
# A sink is the clock pin of an edge-triggered register or SRAM. Its latency
# is taken midway between its early and late arrival of the rising edge,
# which removes the symmetric derates of the constraints. Clock gates and
# the divider's buffer are not sinks.
set limits     $::env(LATENCY_LIMITS)
set skew_limit $::env(SKEW_LIMIT)
set corner     $::env(CORNER)

set ::edge_time {}
foreach clock [all_clocks] {
  dict set ::edge_time [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

# {clock latency} of each clock whose rising edge reaches the pin upright
proc rise_arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late]} {
      if {$early ne "---" && $late ne "---"} {
        dict set found $clock [expr {($early + $late) / 2.0 - [dict get $::edge_time $clock]}]
      }
    } elseif {[regexp {^\((\S+) v\) } $line]} {
      continue
    } elseif {[string trim $line] ne "" && ![string match "No paths*" $line]} {
      error "unread line of report_arrival at [get_full_name $pin]: $line"
    }
  }
  return $found
}

# A register that drives a generated clock is the root of that clock and not
# a sink, so it is held to its clock's latency limit but left out of the
# skew. The divider is a clock gate, so this design has none.
set roots {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -startpoints_only] {
      if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
      dict set roots [get_full_name $start] [get_name $clock]
    }
  }
}

set latency {}
set root_latency {}
set unclocked {}
set other {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set arrivals [rise_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend unclocked $name
  }
  dict for {clock time} $arrivals {
    if {![dict exists $limits $clock]} {
      dict incr other $clock
    } elseif {[dict exists $roots $name]} {
      dict set root_latency $name [list $clock $time]
    } else {
      dict set latency $clock $name $time
    }
  }
}

# Arrival at each partition copy's clock pins, which splits the latency
# into the top's trunk and the partition's own tree
set pin_arrival {}
foreach {instance module spef} $::flat_copies {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $pin clocks] eq ""} continue
    dict for {clock time} [rise_arrivals $pin] {
      dict set pin_arrival $clock $instance $time
    }
  }
}

#==============================================================================
# Limits
#==============================================================================
set failures {}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] nets without parasitics"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks reached by no rising clock"
}

# Sinks of each partition copy and of the top, for the level table
proc level_of {name} {
  foreach {instance module spef} $::flat_copies {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return $::env(TOP)
}

set root_rows {}
dict for {name entry} $root_latency {
  lassign $entry clock time
  set limit [dict get $limits $clock]
  lappend root_rows [format "%-9s %9.1f %7.0f  %s (root of %s)" $clock $time $limit $name \
    [dict get $roots $name]]
  if {$time > $limit} {
    lappend failures [format "%s latency %.1f ps over %s ps at %s" $clock $time $limit $name]
  }
}

set rows {}
set level_rows {}
set pin_rows {}
dict for {clock limit} $limits {
  if {![dict exists $latency $clock]} {
    lappend failures "no sink of $clock"
    continue
  }
  set sinks [dict get $latency $clock]
  set ordered [lsort -real -stride 2 -index 1 $sinks]
  lassign [lrange $ordered 0 1] first_pin first
  lassign [lrange $ordered end-1 end] last_pin last
  set skew [expr {$last - $first}]
  set count [dict size $sinks]
  set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / $count}]
  lappend rows [format "%-9s %7d %9.1f %9.1f %9.1f %9.1f %7.0f %7.0f" \
    $clock $count $last $first $skew $mean $limit $skew_limit]
  if {$last > $limit} {
    lappend failures [format "%s latency %.1f ps over %s ps" $clock $last $limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
  }

  set levels {}
  dict for {name time} $sinks {
    dict lappend levels [level_of $name] $time
  }
  dict for {level times} $levels {
    set high [tcl::mathfunc::max {*}$times]
    set low [tcl::mathfunc::min {*}$times]
    if {[dict exists $pin_arrival $clock $level]} {
      set entry [dict get $pin_arrival $clock $level]
      lappend level_rows [format "%-9s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock $level \
        [llength $times] $high $low $entry [expr {$high - $entry}]]
    } else {
      lappend level_rows [format "%-9s %-10s %7d %9.1f %9.1f %9s %9s" $clock $level \
        [llength $times] $high $low - -]
    }
  }

  foreach {time name} [lrange [lreverse $ordered] 0 19] {
    lappend pin_rows [format "%-9s late  %9.1f  %s" $clock $time $name]
  }
  foreach {name time} [lrange $ordered 0 19] {
    lappend pin_rows [format "%-9s early %9.1f  %s" $clock $time $name]
  }
}

#==============================================================================
# Report
#==============================================================================
set report [open $::env(REPORT) w]
puts $report "Clock insertion delay and skew from the clk port, corner $corner"
puts $report ""
puts $report "Inputs"
puts $report [format "  %-10s %-10s %s" $::env(TOP) $::env(TOP) $::env(TOP_NETLIST)]
puts $report [format "  %-10s %-10s %s" "" "" $::env(TOP_SPEF)]
foreach {instance module spef} $::flat_copies {
  puts $report [format "  %-10s %-10s %s" $instance $module $spef]
}
puts $report "  constraints $::env(SDC_FILE)"
puts $report "  $::flat_physical physical cells without a timing view"
puts $report ""
puts $report "Nets with loads and no parasitics: [llength $unannotated]"
foreach name [lrange $unannotated 0 9] {
  puts $report "  $name"
}
puts $report "Sinks reached by no rising clock: [llength $unclocked]"
foreach name [lrange $unclocked 0 9] {
  puts $report "  $name"
}
dict for {clock count} $other {
  puts $report "Sinks of $clock, which does not come from the clk port: $count"
}
puts $report ""
puts $report "Latency is midway between early and late arrival. Skew is the latest"
puts $report "minus the earliest sink of one clock."
puts $report ""
puts $report [format "%-9s %7s %9s %9s %9s %9s %7s %7s" \
  Clock Sinks "Max (ps)" "Min (ps)" "Skew" "Mean" Limit "Skew lim"]
foreach row $rows {
  puts $report $row
}
puts $report ""
puts $report "Registers that drive a generated clock, held to the latency limit only"
puts $report [format "%-9s %9s %7s  %s" Clock "Lat (ps)" Limit Register]
foreach row $root_rows {
  puts $report $row
}
puts $report ""
puts $report "Latency by level, with the arrival at each partition's clock pin and the"
puts $report "latest sink counted from there."
puts $report ""
puts $report [format "%-9s %-10s %7s %9s %9s %9s %9s" Clock Level Sinks "Max (ps)" "Min (ps)" \
  "Pin (ps)" "Inside"]
foreach row $level_rows {
  puts $report $row
}
puts $report ""
puts $report "Latest and earliest sinks"
foreach row $pin_rows {
  puts $report "  $row"
}

if {[llength $failures]} {
  set verdict "FAIL clock insertion $corner: [join $failures {, }]"
} else {
  set verdict "PASS clock insertion $corner"
}
puts $report "\n$verdict"
close $report
puts $verdict
if {[llength $failures]} {
  exit 1
}
