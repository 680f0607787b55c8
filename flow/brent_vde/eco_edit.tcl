#----------------------------------------------------------------------
# eco_edit.tcl  Metal-only ECO: connect the spares on the routed base
#----------------------------------------------------------------------
# Reads the base top's routed database and the map that eco_map.py wrote,
# connects the spare cells, renames the spare flops that become registers,
# and removes the wires of every net whose pins changed. No cell is added,
# removed, moved or resized, fillers stay, and nothing is placed again. The
# nets that changed are listed for the router's scratch session.

read_db $::env(BASE_ODB)
source $::env(ECO_MAP)

set block [ord::get_db_block]
set changed [dict create]

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "eco: no net $name in the base"
  }
  return $net
}

#---- New nets
foreach name $::eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 971 "eco: net $name already exists in the base"
  }
  odb::dbNet_create $block $name
}

#---- Connections
set touched_insts [dict create]
foreach connection $::eco_connections {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "eco: no instance $inst_name in the base"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "eco: $inst_name has no pin $pin"
  }
  set net [eco_net $block $net_name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set touched_insts $inst_name 1
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      continue
    }
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set changed $net_name 1
}

#---- Spare flops that become registers
foreach rename $::eco_renames {
  lassign $rename old_name new_name
  set inst [$block findInst $old_name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "eco: no spare flop $old_name"
  }
  # Written as the base's register names are, with the brackets escaped
  $inst rename [string map {[ \\[ ] \\]} $new_name]
}

# The used spares stay held as before.
foreach inst_name [dict keys $touched_insts] {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    foreach rename $::eco_renames {
      if {[lindex $rename 0] eq $inst_name} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $rename 1]]]
      }
    }
  }
  $inst setDoNotTouch 1
}

#---- Wires of the changed nets
set removed 0
foreach name [lsort [dict keys $changed]] {
  set net [eco_net $block $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}

set out [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
  puts $out $name
}
close $out
puts "eco: [llength $::eco_connections] connections, [dict size $changed] nets changed,\
  $removed wires removed, [llength $::eco_renames] flops renamed"

write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)
