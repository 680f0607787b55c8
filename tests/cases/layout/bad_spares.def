#----------------------------------------------------------------------
# bad_spares.def  Routed top with one fault in each spare cell
#----------------------------------------------------------------------
# Faults against spares_placed.def: spare_00_flop_0 is clocked through
# u_gate, spare_00_flop_1 is off the chain with D on a design net,
# spare_00_inv1_0 is resized, spare_00_nand2_0 moved, spare_00_nor2_0
# removed, spare_01_inv1_0 added, spare_00_buf2_0 is SLVT,
# spare_00_xor2_0 drives u_buffer and spare_00_tie_high ties u_logic.
# Two of the five design cells are SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brent_vde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 10 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_gate ICGx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - spare_00_tie_high TIEHIx1_ASAP7_75t_R + FIRM ( 1000 2160 ) N ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_R + FIRM ( 1216 2160 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_R + FIRM ( 1000 2430 ) FS ;
    - spare_00_flop_1 SDFHx1_ASAP7_75t_R + FIRM ( 2404 2430 ) FS ;
    - spare_00_inv1_0 INVx2_ASAP7_75t_R + FIRM ( 1432 2160 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + FIRM ( 2000 2700 ) N ;
    - spare_00_buf2_0 BUFx2_ASAP7_75t_SL + FIRM ( 2080 2160 ) N ;
    - spare_00_xor2_0 XOR2x1_ASAP7_75t_R + FIRM ( 2404 2160 ) N ;
    - spare_01_inv1_0 INVx1_ASAP7_75t_R + FIRM ( 9000 2160 ) N ;
    - u_sink INVx1_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 6000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 7000 0 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( u_flop CLK ) ( spare_00_flop_1 CLK ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( spare_00_flop_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) ( u_flop SE ) ( spare_00_flop_0 SE ) ( spare_00_flop_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
    - scan_u_flop ( u_flop QN ) ( spare_00_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_00_flop_0 QN ) + USE SIGNAL ;
    - design_net ( u_logic Y ) ( u_flop D ) ( spare_00_flop_1 D ) ( u_gate ENA ) + USE SIGNAL ;
    - spare_00_high ( spare_00_tie_high H ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( u_logic A ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tie_low L ) ( spare_00_flop_0 D ) ( spare_00_inv1_0 A ) ( spare_00_buf2_0 A )
      ( spare_00_xor2_0 A ) ( spare_00_xor2_0 B ) ( spare_01_inv1_0 A ) + USE SIGNAL ;
    - spare_xor_out ( spare_00_xor2_0 Y ) ( u_buffer A ) + USE SIGNAL ;
    - sink ( u_buffer Y ) ( u_sink A ) + USE SIGNAL ;
END NETS
END DESIGN
