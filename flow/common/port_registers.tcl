#------------------------------------------------------------------------------
# port_registers.tcl  Keeps port registers in a region beside their pins
#------------------------------------------------------------------------------

# The flops that load an input port or drive an output port, through at most
# two cells of logic (a reset gate, an inverter for QN).
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach pattern $patterns {
    foreach term [$block getBTerms] {
      if {![string match $pattern [$term getName]]} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      set input [expr {[$term getIoType] eq "INPUT"}]
      set frontier [list $net]
      for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
          foreach iterm [$current getITerms] {
            # Inputs are followed to their loads, outputs back to drivers
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst isBlock]} continue
            if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
              dict set found [$inst getName] $inst
              continue
            }
            foreach other [$inst getITerms] {
              set other_net [$other getNet]
              if {$other_net eq "NULL"} continue
              if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                lappend next $other_net
              }
            }
          }
        }
        set frontier $next
      }
    }
  }
  return [dict values $found]
}

# Puts the flops in an inclusive region of boxes {x1 y1 x2 y2} in um: they
# must stay inside, and other cells may share the room.
proc port_register_region {name patterns boxes} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set flops [port_registers $patterns]
  foreach inst $flops {
    $group addInst $inst
  }
  puts "Port region $name: [llength $flops] flops"
}
