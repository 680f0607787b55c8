#------------------------------------------------------------------------------
# geometry.tcl  Floorplan figures shared by pins and macros
#------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set row_height 0.27
set halo $::env(MACRO_ROWS_HALO_Y)

#---- SRAM sizes
set queue_master [[ord::get_db] findMaster fakeram7_64x256]
set bank_master  [[ord::get_db] findMaster fakeram_256x64]
set queue_width  [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set bank_width   [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height  [expr {double([$bank_master getHeight]) / $dbu}]
# The router could not reach the topmost pins of an SRAM that abuts the next
# one (spacing and shorts at the joint), so stacked SRAMs keep a gap.
set sram_gap 1.08
set column_height [expr {4 * $bank_height + 3 * $sram_gap}]

#---- Descriptor queue at the north end
set queue_bottom [expr {$core_top - 3 * $queue_height - 2 * $sram_gap}]

#---- Line buffer at the south end
# Channel C meets the east edge at half the block's height. With the banks
# centred 35 um south of it, the logic south of the banks needed more tracks
# across the bank band than the block has (global route overflow), so the
# banks stand at the south end and all logic lies between them and the queue.
set channel_c [expr {($core_bottom + $core_top) / 2}]
set column_bottom $core_bottom
set column_top [expr {$column_bottom + $column_height}]
