#------------------------------------------------------------------------------
# blockages_restore.tcl  Put back the blockages lifted for the grid
#------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach entry $::held_blockages {
  lassign $entry blockage low_x low_y high_x high_y soft density
  set blockage [odb::dbBlockage_create $block $low_x $low_y $high_x $high_y]
  if {$soft} {
    $blockage setSoft
  }
  if {$density > 0} {
    $blockage setMaxDensity $density
  }
}
puts "Blockages restored: [llength $::held_blockages]"
