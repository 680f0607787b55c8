#------------------------------------------------------------------------------
# macros.tcl  Queue SRAMs and line-buffer banks of setup and fetch
#------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/vde_setup/geometry.tcl

# Instances of one SRAM master, sorted by name
proc srams_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

#==============================================================================
# Descriptor queue
#==============================================================================
# Three queue SRAMs are stacked at the north end on the east edge, R0, so that
# their pins face west, where the descriptor port enters.
set queue [srams_of $block fakeram7_64x256]
if {[llength $queue] != 3} {
  utl::error FLW 902 "expected 3 queue SRAMs, found [llength $queue]"
}
set y $queue_bottom
foreach entry $queue {
  place_macro -macro_name [lindex $entry 0] \
    -location [list [expr {$core_right - $queue_width}] $y] -orientation R0
  set y [expr {$y + $queue_height + $sram_gap}]
}

#==============================================================================
# Line buffer
#==============================================================================
# Eight banks stand in two columns of four facing the crossbar between them:
# the west column mirrored (MY) so that its pins face east, the east column R0.
set banks [srams_of $block fakeram_256x64]
if {[llength $banks] != 8} {
  utl::error FLW 903 "expected 8 line-buffer banks, found [llength $banks]"
}
set index 0
foreach entry $banks {
  set column [expr {$index / 4}]
  set y [expr {$column_bottom + ($index % 4) * ($bank_height + $sram_gap)}]
  if {$column == 0} {
    place_macro -macro_name [lindex $entry 0] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [lindex $entry 0] \
      -location [list [expr {$core_right - $bank_width}] $y] -orientation R0
  }
  incr index
}
puts [format "Line buffer from %.2f to %.2f um, centre %.2f um south of channel C" \
  $column_bottom $column_top [expr {$channel_c - $column_bottom - $column_height / 2}]]
