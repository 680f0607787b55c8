#----------------------------------------------------------------------
# bad_top.def  Routed top with one fault of each kind
#----------------------------------------------------------------------
# Faults: u_setup turned S, desc_valid on the south edge, no scan chain,
# a buffer 3.3 um from the sensor, an M3 wire across the sensor, and
# five M6 crossings on a coarse M6 track grid of six tracks over it.
# Two of the three logic cells are SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brent_vde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 356292 443070 ) ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 6598 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 6598 BY 1 STEP 54 0 ;
TRACKS Y 216700 DO 6 STEP 2000 LAYER M6 ;
COMPONENTS 9 ;
    - u_setup vde_setup + FIXED ( 5000 11904 ) S ;
    - u_lane0 vde_lane + FIXED ( 77040 228672 ) FN ;
    - u_lane1 vde_lane + FIXED ( 216672 228672 ) N ;
    - u_lane2 vde_lane + FIXED ( 77040 11988 ) S ;
    - u_lane3 vde_lane + FIXED ( 216672 11988 ) FS ;
    - u_sensor thermal_droop_sensor + FIXED ( 203664 216660 ) N ;
    - keepout_buffer BUFx2_ASAP7_75t_SL + PLACED ( 200000 220000 ) N ;
    - feed_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 150000 220000 ) N ;
    - feed_inverter INVx1_ASAP7_75t_R + PLACED ( 250000 220000 ) N ;
END COMPONENTS
PINS 1 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 0 ) N ;
END PINS
NETS 6 ;
    - desc_valid ( PIN desc_valid ) ( keepout_buffer A ) + USE SIGNAL ;
    - across_m3 ( keepout_buffer Y ) ( feed_inverter A ) + USE SIGNAL
      + ROUTED M3 ( 210000 217000 ) ( * 227000 ) ;
    - feed_0 ( feed_flop QN ) + USE SIGNAL
      + ROUTED M6 ( 190000 216700 ) ( 230000 * ) ;
    - feed_1 ( feed_flop QN ) + USE SIGNAL
      + ROUTED M6 ( 190000 218700 ) ( 230000 * ) ;
    - feed_2 ( feed_flop QN ) + USE SIGNAL
      + ROUTED M6 ( 190000 220700 ) ( 230000 * )
      NEW M6 ( 190000 222700 ) ( 230000 * ) ;
    - feed_3 ( feed_flop QN ) + USE SIGNAL
      + ROUTED M5 ( 212000 226700 ) VIA56 ( 240000 * ) ;
END NETS
END DESIGN
