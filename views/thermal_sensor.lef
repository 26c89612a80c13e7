# Abstract written from the requirements' figures for the thermal sensor
VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO thermal_sensor
  FOREIGN thermal_sensor 0 0 ;
  SYMMETRY X Y ;
  SIZE 24.000 BY 18.000 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 12.000 0.000 12.024 0.240 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.560 0.000 10.584 0.240 ;
    END
  END start
  PIN code_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.080 0.000 10.104 0.240 ;
    END
  END code_valid
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.600 0.000 9.624 0.240 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.120 0.000 9.144 0.240 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.640 0.000 8.664 0.240 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.160 0.000 8.184 0.240 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.680 0.000 7.704 0.240 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.200 0.000 7.224 0.240 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.720 0.000 6.744 0.240 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.240 0.000 6.264 0.240 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.760 0.000 5.784 0.240 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.280 0.000 5.304 0.240 ;
    END
  END temp_code[9]
  PIN volt_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.440 0.000 13.464 0.240 ;
    END
  END volt_code[0]
  PIN volt_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.920 0.000 13.944 0.240 ;
    END
  END volt_code[1]
  PIN volt_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.400 0.000 14.424 0.240 ;
    END
  END volt_code[2]
  PIN volt_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.880 0.000 14.904 0.240 ;
    END
  END volt_code[3]
  PIN volt_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 15.360 0.000 15.384 0.240 ;
    END
  END volt_code[4]
  PIN volt_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 15.840 0.000 15.864 0.240 ;
    END
  END volt_code[5]
  PIN volt_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 16.320 0.000 16.344 0.240 ;
    END
  END volt_code[6]
  PIN volt_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 16.800 0.000 16.824 0.240 ;
    END
  END volt_code[7]
  PIN volt_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 17.280 0.000 17.304 0.240 ;
    END
  END volt_code[8]
  PIN volt_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 17.760 0.000 17.784 0.240 ;
    END
  END volt_code[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
      RECT 1.728 0.960 2.232 17.040 ;
      RECT 9.744 0.960 10.248 17.040 ;
      RECT 17.760 0.960 18.264 17.040 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
      RECT 5.760 0.960 6.264 17.040 ;
      RECT 13.728 0.960 14.232 17.040 ;
      RECT 21.744 0.960 22.248 17.040 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 5.208 0.312 ;
      RECT 5.376 0.000 5.688 0.312 ;
      RECT 5.856 0.000 6.168 0.312 ;
      RECT 6.336 0.000 6.648 0.312 ;
      RECT 6.816 0.000 7.128 0.312 ;
      RECT 7.296 0.000 7.608 0.312 ;
      RECT 7.776 0.000 8.088 0.312 ;
      RECT 8.256 0.000 8.568 0.312 ;
      RECT 8.736 0.000 9.048 0.312 ;
      RECT 9.216 0.000 9.528 0.312 ;
      RECT 9.696 0.000 10.008 0.312 ;
      RECT 10.176 0.000 10.488 0.312 ;
      RECT 10.656 0.000 11.928 0.312 ;
      RECT 12.096 0.000 13.368 0.312 ;
      RECT 13.536 0.000 13.848 0.312 ;
      RECT 14.016 0.000 14.328 0.312 ;
      RECT 14.496 0.000 14.808 0.312 ;
      RECT 14.976 0.000 15.288 0.312 ;
      RECT 15.456 0.000 15.768 0.312 ;
      RECT 15.936 0.000 16.248 0.312 ;
      RECT 16.416 0.000 16.728 0.312 ;
      RECT 16.896 0.000 17.208 0.312 ;
      RECT 17.376 0.000 17.688 0.312 ;
      RECT 17.856 0.000 24.000 0.312 ;
      RECT 0.000 0.312 24.000 0.888 ;
      RECT 0.000 0.888 1.656 17.112 ;
      RECT 2.304 0.888 5.688 17.112 ;
      RECT 6.336 0.888 9.672 17.112 ;
      RECT 10.320 0.888 13.656 17.112 ;
      RECT 14.304 0.888 17.688 17.112 ;
      RECT 18.336 0.888 21.672 17.112 ;
      RECT 22.320 0.888 24.000 17.112 ;
      RECT 0.000 17.112 24.000 18.000 ;
  END
END thermal_sensor

END LIBRARY
