#----------------------------------------------------------------------
# bad_top.def  Top floorplan with one fault of each kind
#----------------------------------------------------------------------
# Faults: lane 1 turned R180, a buffer beside the sensor, desc_valid on
# the south edge, routing allowed to M8, and chain 0 mixing clk and
# clk_ref. Chains 1 and 2 and the partitions' chains are missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brent_vde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_setup vde_setup + FIRM ( 500 1200 ) N ;
    - u_lane0 vde_lane + FIRM ( 7700 25800 ) FN ;
    - u_lane1 vde_lane + FIRM ( 20400 25800 ) S ;
    - u_lane2 vde_lane + FIRM ( 7700 1200 ) S ;
    - u_lane3 vde_lane + FIRM ( 20400 1200 ) FS ;
    - u_sensor thermal_droop_sensor + FIRM ( 12200 13000 ) N ;
    - keepout_buffer BUFx2_ASAP7_75t_R + PLACED ( 11000 14000 ) N ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 540 ) N ;
    - ref_flop SDFHx1_ASAP7_75t_R + PLACED ( 42000 540 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 44000 540 ) N ;
END COMPONENTS
PINS 6 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
    - clk_ref + NET clk_ref + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 34000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 36000 0 ) N ;
    - out0_valid + NET out0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 40000 ) W ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clk_buffered ( clock_buffer Y ) ( core_flop CLK ) ;
    - clk_ref ( PIN clk_ref ) ( ref_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) ;
    - chain_1 ( core_flop QN ) ( ref_flop SI ) ;
    - scan_out[0] ( ref_flop QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
