#------------------------------------------------------------------------------
# pins.tcl  Setup-and-fetch pin placement
#------------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/pin_rows.tcl
source $::env(PROJECT_ROOT)/flow/vde_setup/geometry.tcl

# Pins on M6 stay off the M6 supply straps (pitch, offset and width of the
# pair in um). The SRAMs block M1 to M4, so pins beside them are on M6.
set m6_straps {5.4 0.513 0.672}

#==============================================================================
# West edge: descriptor and L1 ports
#==============================================================================
#---- Descriptors beside the queue at the north end, above the line buffer
place_pin_row {desc_valid desc_last desc_ready desc_data*} left M4 \
  [expr {$queue_bottom + 5.0}] 2

#---- L1 request and return beside the line buffer, which L1 returns fill
place_pin_row {l1_req_valid l1_req_ready l1_req_addr* l1_req_tag*
               l1_rsp_valid l1_rsp_ready l1_rsp_tag* l1_rsp_data*} left M6 \
  [expr {$column_bottom + 5.0}] 2 $m6_straps

#==============================================================================
# East edge: feed, credits and scheduler at channel C
#==============================================================================
# No macro stands at channel C, so these pins are on M4, every third track,
# and span about 42 um around it. On M6 they met the M5 strap that runs along
# the edge. Their registers stand beside them (port_regions.tcl).
place_pin_row {clk rst_n scan_en scan_in scan_out
               sched_valid sched_uverts* sched_grant sched_lane* stale_drop
               feed0_* credit0_valid feed1_* credit1_valid
               feed2_* credit2_valid feed3_* credit3_valid} right M4 \
  [expr {$channel_c - 21.0}] 3
