#------------------------------------------------------------------------------
# taps.tcl  Well taps and end caps in every row
#------------------------------------------------------------------------------

set tap_master $::env(TAP_CELL_NAME)
set block [ord::get_db_block]

#==============================================================================
# Rows under hard blockages
#==============================================================================
# The tap command cuts rows at macros only, so rows that cross a hard
# placement blockage are split here first.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} continue
    if {[$area xMin] >= [$box xMax] || [$area xMax] <= [$box xMin]} continue
    set site    [$row getSite]
    set step    [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set start   [$area xMin]
    set finish  [$area xMax]
    set y       [$area yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {([$box xMin] - $start) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $left_sites $step
    }
    set right_start [expr {$start + $step * int(ceil(double([$box xMax] - $start) / $step))}]
    set right_sites [expr {($finish - $right_start) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
    }
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

#==============================================================================
# Short rows
#==============================================================================
# The tap command leaves rows under 14 um without a tap, so each such row gets
# one at its west end here.
set master [[ord::get_db] findMaster $tap_master]
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_y $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low_x  [$box xMin]
  set low_y  [$box yMin]
  set high_x [$box xMax]
  set covered 0
  if {[dict exists $taps_by_y $low_y]} {
    foreach x [dict get $taps_by_y $low_y] {
      if {$x >= $low_x && $x < $high_x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $master "TAP_short_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $low_x $low_y
  $inst setPlacementStatus LOCKED
  incr added
}
puts "Taps added to short rows: $added"
