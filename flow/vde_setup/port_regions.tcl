#------------------------------------------------------------------------------
# port_regions.tcl  Region for the east port registers of setup and fetch
#------------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/port_registers.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set channel_c [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set east      [expr {double([$core xMax]) / $dbu}]

# The feed, credit and scheduler registers have a quarter of the period to
# their pins at channel C, and their other loads would draw them far along
# this tall block. They are held within 6 um of the pins. The placer keeps a
# region that holds cells closed to all others, so a wider one lay mostly
# empty: at 20 um it held 234 flops (82 um2) in 1,200 um2, an eighth of the
# free area of a 48 um block.
port_register_region east_ports \
  {feed* credit*_valid sched_* stale_drop} \
  [list [list [expr {$east - 6.0}] [expr {$channel_c - 30.0}] $east [expr {$channel_c + 30.0}]]]

# desc_ready also takes the pin reset from the east edge at channel C, and
# its quarter of the period left no room for the wire to the queue's north
# end, where the placer drew it. It is held beside its own pin, 50 um
# nearer, since its output path has time to spare.
set ready_box [[$block findBTerm desc_ready] getBBox]
set ready_y   [expr {([$ready_box yMin] + [$ready_box yMax]) / 2.0 / $dbu}]
port_register_region west_ready {desc_ready} \
  [list [list 0.0 [expr {$ready_y - 5.0}] 6.0 [expr {$ready_y + 5.0}]]]
