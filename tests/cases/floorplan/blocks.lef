#----------------------------------------------------------------------
# blocks.lef  Small stand-in blocks and cells for the floorplan check
#----------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vde_setup
  CLASS BLOCK ;
  SIZE 6.000 BY 38.000 ;
  PIN scan_in DIRECTION INPUT ; END scan_in
  PIN scan_out DIRECTION OUTPUT ; END scan_out
END vde_setup

MACRO vde_lane
  CLASS BLOCK ;
  SIZE 11.500 BY 18.400 ;
  PIN scan_in DIRECTION INPUT ; END scan_in
  PIN scan_out DIRECTION OUTPUT ; END scan_out
END vde_lane

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  SIZE 14.000 BY 12.000 ;
END thermal_droop_sensor

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
  PIN CLK DIRECTION INPUT ; END CLK
  PIN D DIRECTION INPUT ; END D
  PIN SE DIRECTION INPUT ; END SE
  PIN SI DIRECTION INPUT ; END SI
  PIN QN DIRECTION OUTPUT ; END QN
END SDFHx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  PIN A DIRECTION INPUT ; END A
  PIN Y DIRECTION OUTPUT ; END Y
END BUFx2_ASAP7_75t_R

END LIBRARY
