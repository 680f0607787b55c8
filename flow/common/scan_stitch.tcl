#------------------------------------------------------------------------------
# scan_stitch.tcl  Stitch one scan chain by flop location
#------------------------------------------------------------------------------
# The chain runs from scan_in to scan_out. Flops are taken in bands of rows,
# up the east half of the block and down the west half, which closes a ring;
# the ring is opened at the flop nearest scan_in, so that its last flop lies
# next to the first and both are near the scan ports.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#==============================================================================
# First placement
#==============================================================================
# Pins are fixed by the floorplan, so the flow skips this placement; the chain
# order needs cell locations, so a quick one is run here.
if {![info exists ::scan_stitch_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

#==============================================================================
# Chain order
#==============================================================================
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {![llength $flops]} {
  utl::error FLW 920 "no scan flops to stitch"
}

set middle [lindex [lsort -integer -index 1 $flops] [expr {[llength $flops] / 2}] 1]
set band [expr {round(8.0 * $dbu)}]
set order {}
foreach {half direction} {east up west down} {
  set members {}
  foreach flop $flops {
    lassign $flop inst x y
    if {($half eq "west") == ($x < $middle)} {
      set row [expr {$y / $band}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
      }
      # Alternate the direction in each band to keep the wires short
      set key [expr {($row % 2 == 0) ? $x : -$x}]
      lappend members [list $inst $row $key]
    }
  }
  foreach member [lsort -integer -index 1 [lsort -integer -index 2 $members]] {
    lappend order [lindex $member 0]
  }
}

set in_term [$block findBTerm scan_in]
set pin_box [$in_term getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set nearest 0
set best -1
set index 0
foreach inst $order {
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$best < 0 || $distance < $best} {
    set best $distance
    set nearest $index
  }
  incr index
}
set order [concat [lrange $order $nearest end] [lrange $order 0 [expr {$nearest - 1}]]]

#==============================================================================
# Connections
#==============================================================================
set in_net  [$in_term getNet]
if {$in_net eq "NULL"} {
  set in_net [odb::dbNet_create $block scan_in]
  $in_term connect $in_net
}

set previous $in_net
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set out_net [[$inst findITerm QN] getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_[$inst getName]"]
    [$inst findITerm QN] connect $out_net
  }
  set previous $out_net
}

# The RTL ties scan_out low; that tie is replaced by the chain's last flop.
set out_term [$block findBTerm scan_out]
set tied [$out_term getNet]
$out_term disconnect
if {$tied ne "NULL"} {
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $driver
    }
  }
  if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
    odb::dbNet_destroy $tied
  }
}
set last_net $previous
if {[llength [$last_net getBTerms]]} {
  # QN already drives a port; give scan_out a buffer of its own
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer]
  [$buffer findITerm A] connect $last_net
  set last_net [odb::dbNet_create $block scan_out_chain]
  [$buffer findITerm Y] connect $last_net
}
$out_term connect $last_net
puts "Scan chain: [llength $order] flops from scan_in to scan_out"
