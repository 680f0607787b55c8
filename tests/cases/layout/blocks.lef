#----------------------------------------------------------------------
# blocks.lef  Partition stand-ins at the trial views' sizes
#----------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vde_setup
  CLASS BLOCK ;
  SIZE 60.048 BY 421.320 ;
  PIN scan_in DIRECTION INPUT ; END scan_in
  PIN scan_out DIRECTION OUTPUT ; END scan_out
END vde_setup

MACRO vde_lane
  CLASS BLOCK ;
  SIZE 127.656 BY 204.660 ;
  PIN scan_in DIRECTION INPUT ; END scan_in
  PIN scan_out DIRECTION OUTPUT ; END scan_out
END vde_lane

END LIBRARY
