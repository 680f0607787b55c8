#----------------------------------------------------------------------
# spares_placed.def  Placed spares that bad_spares.def must keep
#----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brent_vde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - spare_00_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - spare_00_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 1216 2160 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 2430 ) FS ;
    - spare_00_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2404 2430 ) FS ;
    - spare_00_inv1_0 INVx1_ASAP7_75t_R + PLACED ( 1432 2160 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 1648 2160 ) N ;
    - spare_00_buf2_0 BUFx2_ASAP7_75t_SL + PLACED ( 2080 2160 ) N ;
    - spare_00_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 2404 2160 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 3100 2160 ) N ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
