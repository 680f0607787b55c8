#------------------------------------------------------------------------------
# blockages_lift.tcl  Lift placement blockages before the power grid
#------------------------------------------------------------------------------
# The grid builder leaves rails unfinished under placement blockages, so they
# are lifted while it runs and put back by blockages_restore.tcl. Rows under
# hard ones are cut already, so no cell can move in meanwhile.

set block [ord::get_db_block]
set ::held_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  set box [$blockage getBBox]
  lappend ::held_blockages [list $blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$blockage isSoft] [$blockage getMaxDensity]]
}
foreach entry $::held_blockages {
  odb::dbBlockage_destroy [lindex $entry 0]
}
