#------------------------------------------------------------------------------
# flat_load.tcl  Top and partition netlists linked, with their parasitics
#------------------------------------------------------------------------------
# Sourced by the flat checks. Any input that is missing or does not match
# the netlist stops the session with an error.

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what not found: '$path'"
  }
}

#==============================================================================
# Libraries
#==============================================================================
if {[llength $::env(LIB_FILES)] == 0} {
  error "no Liberty files for corner $::env(CORNER)"
}
foreach lib $::env(LIB_FILES) {
  require_file $lib "Liberty file"
  read_liberty $lib
}

#==============================================================================
# Netlists
#==============================================================================
# BLOCKS holds one entry per partition: module, number of copies, netlist
# and parasitics.
# The top's netlist is read first, so that a partition's own netlist
# replaces any empty module of the same name that the top's may hold.
require_file $::env(TOP_NETLIST) "top netlist"
require_file $::env(TOP_SPEF) "top parasitics"
read_verilog $::env(TOP_NETLIST)

set blocks $::env(BLOCKS)
foreach {module copies netlist spef} $blocks {
  require_file $netlist "netlist of $module"
  require_file $spef "parasitics of $module"
  read_verilog $netlist
}

# Taps, fill and decaps have no timing view and may stand in a final
# netlist. They link as empty boxes, and any other empty box is an error.
set physical [expr {[info exists ::env(PHYSICAL_CELLS)] ? $::env(PHYSICAL_CELLS) : {}}]
set ::flat_physical 0
if {![link_design -no_black_boxes $::env(TOP)]} {
  link_design $::env(TOP)
  set unknown {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    set known 0
    foreach pattern $physical {
      if {[string match $pattern $master]} {
        set known 1
      }
    }
    if {$known && [llength [get_pins -quiet -of_objects $cell]] == 0} {
      incr ::flat_physical
    } else {
      lappend unknown "[get_full_name $cell] ($master)"
    }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] cells in no Liberty file and no netlist, first [lrange $unknown 0 4]"
  }
}

#==============================================================================
# Partition copies
#==============================================================================
set ::flat_copies {}
foreach {module copies netlist spef} $blocks {
  set found [get_cells -quiet -hierarchical -filter "ref_name == $module"]
  if {[llength $found] != $copies} {
    error "$copies copies of $module expected, [llength $found] found"
  }
  foreach instance $found {
    lappend ::flat_copies [get_full_name $instance] $module $spef
  }
}

#==============================================================================
# Parasitics
#==============================================================================
read_spef $::env(TOP_SPEF)
foreach {instance module spef} $::flat_copies {
  read_spef -path $instance $spef
}

#==============================================================================
# Annotation check
#==============================================================================
# A driver without parasitics counts only if its net reaches another pin or
# a port, since the unused outputs of SRAMs and adders have no net. Call it
# after the constraints, because a load set after timing starts is not seen.
proc unannotated_nets {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set partial {}
  set list ""
  set seen 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set list missing
      incr seen
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set list partial
      incr seen
    } elseif {[regexp {^ (\S+)$} $line -> name] && $list ne ""} {
      lappend $list $name
    } elseif {[string trim $line] ne ""} {
      error "unread line of the annotation report: $line"
    }
  }
  if {$seen != 2} {
    error "the annotation report lacks its counts"
  }

  set loaded {}
  foreach name $missing {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set loads [llength [get_ports -quiet -of_objects $net]]
    incr loads [llength [get_pins -quiet -of_objects $net]]
    if {$loads > 1} {
      lappend loaded $name
    }
  }
  return [concat $loaded $partial]
}
