#------------------------------------------------------------------------------
# thermal_droop_sensor.lef  Abstract of the thermal and droop sensor
#------------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_droop_sensor 0 0 ;
  SIZE 14.000 BY 12.000 ;
  SYMMETRY X Y ;

  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 2.784 11.760 2.808 12.000 ;
    END
  END alarm

  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 3.168 11.760 3.192 12.000 ;
    END
  END reg_rdata[0]

  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 3.552 11.760 3.576 12.000 ;
    END
  END reg_rdata[1]

  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 3.936 11.760 3.960 12.000 ;
    END
  END reg_rdata[2]

  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 4.320 11.760 4.344 12.000 ;
    END
  END reg_rdata[3]

  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 4.704 11.760 4.728 12.000 ;
    END
  END reg_rdata[4]

  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.088 11.760 5.112 12.000 ;
    END
  END reg_rdata[5]

  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.472 11.760 5.496 12.000 ;
    END
  END reg_rdata[6]

  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.856 11.760 5.880 12.000 ;
    END
  END reg_rdata[7]

  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.240 11.760 6.264 12.000 ;
    END
  END reg_rdata[8]

  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.624 11.760 6.648 12.000 ;
    END
  END reg_rdata[9]

  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.008 11.760 7.032 12.000 ;
    END
  END reg_rdata[10]

  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.392 11.760 7.416 12.000 ;
    END
  END reg_rdata[11]

  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.776 11.760 7.800 12.000 ;
    END
  END reg_rdata[12]

  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.160 11.760 8.184 12.000 ;
    END
  END reg_rdata[13]

  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.544 11.760 8.568 12.000 ;
    END
  END reg_rdata[14]

  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.928 11.760 8.952 12.000 ;
    END
  END reg_rdata[15]

  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.312 11.760 9.336 12.000 ;
    END
  END reg_req

  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.696 11.760 9.720 12.000 ;
    END
  END reg_write

  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.080 11.760 10.104 12.000 ;
    END
  END reg_addr[0]

  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.464 11.760 10.488 12.000 ;
    END
  END reg_addr[1]

  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.848 11.760 10.872 12.000 ;
    END
  END reg_addr[2]

  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.232 11.760 11.256 12.000 ;
    END
  END reg_addr[3]

  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 3.936 0.000 3.960 0.240 ;
    END
  END clk

  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 4.320 0.000 4.344 0.240 ;
    END
  END reg_wdata[0]

  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 4.704 0.000 4.728 0.240 ;
    END
  END reg_wdata[1]

  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.088 0.000 5.112 0.240 ;
    END
  END reg_wdata[2]

  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.472 0.000 5.496 0.240 ;
    END
  END reg_wdata[3]

  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.856 0.000 5.880 0.240 ;
    END
  END reg_wdata[4]

  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.240 0.000 6.264 0.240 ;
    END
  END reg_wdata[5]

  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.624 0.000 6.648 0.240 ;
    END
  END reg_wdata[6]

  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.008 0.000 7.032 0.240 ;
    END
  END reg_wdata[7]

  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.392 0.000 7.416 0.240 ;
    END
  END reg_wdata[8]

  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.776 0.000 7.800 0.240 ;
    END
  END reg_wdata[9]

  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.160 0.000 8.184 0.240 ;
    END
  END reg_wdata[10]

  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.544 0.000 8.568 0.240 ;
    END
  END reg_wdata[11]

  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.928 0.000 8.952 0.240 ;
    END
  END reg_wdata[12]

  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.312 0.000 9.336 0.240 ;
    END
  END reg_wdata[13]

  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.696 0.000 9.720 0.240 ;
    END
  END reg_wdata[14]

  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.080 0.000 10.104 0.240 ;
    END
  END reg_wdata[15]

  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
      RECT 4.704 5.400 5.304 6.600 ;
    END
  END VDDA

  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
      RECT 8.688 5.400 9.288 6.600 ;
    END
  END VSSA

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 14.000 12.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 14.000 12.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 14.000 12.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 14.000 12.000 ;
  END

END thermal_droop_sensor

END LIBRARY
