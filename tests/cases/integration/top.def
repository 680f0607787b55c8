#------------------------------------------------------------------------------
# top.def  Pins of the integration-table case
#------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brent_vde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
PINS 17 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -800 ) ( 20 800 )
        + LAYER M8 ( -59980 -800 ) ( -59940 800 )
        + FIXED ( 59980 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -20 -800 ) ( 20 800 )
        + LAYER M8 ( -59980 -800 ) ( -59940 800 )
        + FIXED ( 59980 15000 ) N ;
    - VDDA + NET VDDA + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1800 -8000 ) ( 1800 8000 )
        + FIXED ( 30000 30000 ) N ;
    - VSSA + NET VSSA + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1800 -8000 ) ( 1800 8000 )
        + FIXED ( 30000 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30096 42 ) N ;
    - clk_ref + NET clk_ref + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30192 42 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - desc_ready + NET desc_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30096 ) N ;
    - desc_data[0] + NET desc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30192 ) N ;
    - desc_data[1] + NET desc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30288 ) N ;
    - l1_req_valid + NET l1_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10000 ) N ;
    - l1_rsp_valid + NET l1_rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10096 ) N ;
    - out0_valid + NET out0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 40000 ) N ;
    - out1_valid + NET out1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 10000 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 42 ) N ;
END PINS
END DESIGN
