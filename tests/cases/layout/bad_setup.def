#----------------------------------------------------------------------
# bad_setup.def  Setup partition with one SLVT cell of two
#----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vde_setup ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60048 421320 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1112 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - setup_buffer BUFx2_ASAP7_75t_SL + PLACED ( 30000 200000 ) N ;
    - setup_inverter INVx1_ASAP7_75t_R + PLACED ( 31000 200000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
