#----------------------------------------------------------------------
# bad_lane.def  Lane with too many SLVT cells and a cell at its corner
#----------------------------------------------------------------------
# Faults: two of the three logic cells are SLVT, their area overfills
# the one short row, and corner_buffer sits in the inner corner, which
# lies next to the sensor in every lane orientation.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vde_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 127656 204660 ) ;
ROW ROW_0 asap7sc7p5t 5400 0 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - corner_buffer BUFx2_ASAP7_75t_SL + PLACED ( 500 500 ) N ;
    - clear_inverter INVx1_ASAP7_75t_SL + PLACED ( 6000 5000 ) N ;
    - far_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 150000 ) N ;
    - far_filler FILLERxp5_ASAP7_75t_SL + PLACED ( 120000 200000 ) N ;
    - far_tap TAPCELL_ASAP7_75t_R + PLACED ( 121000 200000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 1 ;
    - corner_net ( corner_buffer Y ) ( clear_inverter A ) + USE SIGNAL
      + ROUTED M2 ( 770 635 ) ( 6081 * ) ;
END NETS
END DESIGN
