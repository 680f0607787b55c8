#----------------------------------------------------------------------
# eco_route.tcl  Route only the ECO's changed nets, every other wire held
#----------------------------------------------------------------------
# A scratch session from the edited DEF. Every routed net other than the
# changed ones becomes a special net, its wires and vias special shapes
# in the same places, so that the router sees them as fixed and routes the
# changed nets alone; clock nets and all other wires stay where they were.
# The changed nets' wiring is then spliced into the edited DEF
# (def_splice.py), so nothing else in this session is kept.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set changed [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

#---- Hold every other wire as special shapes
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  $net setWireType FIXED
  incr held
}
puts "eco: $held nets held as $shapes special shapes; [dict size $changed] nets to route"

#---- Route the changed nets
source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(ECO_DRC) -verbose 1

#---- Unrouted or open changed nets fail the stage
set open 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "eco: $name has no wire"
    incr open
  }
}
if {$open} {
  utl::error FLW 975 "eco: $open changed nets are not routed"
}
write_def $::env(ECO_ROUTED_DEF)
