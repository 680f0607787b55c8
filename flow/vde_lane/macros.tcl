#------------------------------------------------------------------------------
# macros.tcl  Lane record SRAMs and corner keep-out
#------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set row_height 0.27

#==============================================================================
# Record SRAM stack
#==============================================================================
# Three record SRAMs stand on the outer (right) edge, R0, so that their pin
# edge (west) faces the logic. The stack is centred in height.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 3} {
  utl::error FLW 901 "expected 3 record SRAMs, found [llength $srams]"
}

set master [[lindex $srams 0 1] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
# The router could not reach the topmost pins of an SRAM that abuts the next
# one (spacing and shorts at the joint), so the stack keeps 1.08 um between them.
set sram_gap 1.08
set stack_height [expr {3 * $sram_height + 2 * $sram_gap}]
set stack_x [expr {$core_right - $sram_width}]
set stack_y [expr {$core_bottom + $row_height * \
  round(($core_top - $core_bottom - $stack_height) / 2 / $row_height)}]

set y $stack_y
foreach entry $srams {
  place_macro -macro_name [lindex $entry 0] -location [list $stack_x $y] -orientation R0
  set y [expr {$y + $sram_height + $sram_gap}]
}

#---- Channel in front of the pin edge
# Nothing else stands within 8 um of the pin edge, so that about five hold
# buffers per SRAM input fit there. A partial blockage cannot hold it, since
# the row-end taps in it are fixed cells.

#==============================================================================
# Sensor keep-out
#==============================================================================
# The sensor's 4 um keep-out reaches over the inner (lower-left) corner, so no
# cell, tap or fill may stand there and the rows are cut.
set corner_width  5.4
set corner_height 4.32
odb::dbBlockage_create $block \
  [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round(($core_left + $corner_width) * $dbu)}] \
  [expr {round(($core_bottom + $corner_height) * $dbu)}]
