#------------------------------------------------------------------------------
# pins.tcl  Lane pin placement around the inner corner
#------------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/pin_rows.tcl

# The inner corner is the lower-left one; its first 5.4 x 4.32 um are kept
# clear for the sensor, so the rows start beyond that. Pins on M5 stay off
# the M5 supply straps (pitch, offset and width of the pair in um).
set m5_straps {5.4 0.300 0.312}

#---- Bottom edge: feed in, credits and record done out, reset, scan
place_pin_row {rst_n feed_valid feed_kind feed_last feed_data*
               credit_valid record_done scan_en scan_in scan_out} bottom M5 6.0 4 $m5_straps

#---- Left edge: clock and hold from channel B
place_pin_row {clk hold} left M4 5.0 8

#---- Top edge: vertex stream towards the output strip
# Every second M5 track. At every track, the lane's own wires left one pin
# without an access point for the top's router (DRT-0073 on vtx_data[2]),
# and where the top split a net at the pin for a hold buffer, its wires
# broke the spacing to the next pin. vtx_ready, which selects the next
# record into all 128 output bits, sits in the middle of the row.
place_pin_row {vtx_valid vtx_ready vtx_data*} top M5 20.0 8 $m5_straps {vtx_valid vtx_ready}
