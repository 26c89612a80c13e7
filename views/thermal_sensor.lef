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
      RECT 11.988 0.000 12.012 0.312 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.548 0.000 10.572 0.312 ;
    END
  END start
  PIN code_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.068 0.000 10.092 0.312 ;
    END
  END code_valid
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.588 0.000 9.612 0.312 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.108 0.000 9.132 0.312 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.628 0.000 8.652 0.312 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.148 0.000 8.172 0.312 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.668 0.000 7.692 0.312 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.188 0.000 7.212 0.312 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.708 0.000 6.732 0.312 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.228 0.000 6.252 0.312 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.748 0.000 5.772 0.312 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.268 0.000 5.292 0.312 ;
    END
  END temp_code[9]
  PIN volt_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.428 0.000 13.452 0.312 ;
    END
  END volt_code[0]
  PIN volt_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.908 0.000 13.932 0.312 ;
    END
  END volt_code[1]
  PIN volt_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.388 0.000 14.412 0.312 ;
    END
  END volt_code[2]
  PIN volt_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.868 0.000 14.892 0.312 ;
    END
  END volt_code[3]
  PIN volt_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 15.348 0.000 15.372 0.312 ;
    END
  END volt_code[4]
  PIN volt_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 15.828 0.000 15.852 0.312 ;
    END
  END volt_code[5]
  PIN volt_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 16.308 0.000 16.332 0.312 ;
    END
  END volt_code[6]
  PIN volt_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 16.788 0.000 16.812 0.312 ;
    END
  END volt_code[7]
  PIN volt_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 17.268 0.000 17.292 0.312 ;
    END
  END volt_code[8]
  PIN volt_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 17.748 0.000 17.772 0.312 ;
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
      RECT 0.000 0.000 5.148 0.312 ;
      RECT 5.412 0.000 5.628 0.312 ;
      RECT 5.892 0.000 6.108 0.312 ;
      RECT 6.372 0.000 6.588 0.312 ;
      RECT 6.852 0.000 7.068 0.312 ;
      RECT 7.332 0.000 7.548 0.312 ;
      RECT 7.812 0.000 8.028 0.312 ;
      RECT 8.292 0.000 8.508 0.312 ;
      RECT 8.772 0.000 8.988 0.312 ;
      RECT 9.252 0.000 9.468 0.312 ;
      RECT 9.732 0.000 9.948 0.312 ;
      RECT 10.212 0.000 10.428 0.312 ;
      RECT 10.692 0.000 11.868 0.312 ;
      RECT 12.132 0.000 13.308 0.312 ;
      RECT 13.572 0.000 13.788 0.312 ;
      RECT 14.052 0.000 14.268 0.312 ;
      RECT 14.532 0.000 14.748 0.312 ;
      RECT 15.012 0.000 15.228 0.312 ;
      RECT 15.492 0.000 15.708 0.312 ;
      RECT 15.972 0.000 16.188 0.312 ;
      RECT 16.452 0.000 16.668 0.312 ;
      RECT 16.932 0.000 17.148 0.312 ;
      RECT 17.412 0.000 17.628 0.312 ;
      RECT 17.892 0.000 24.000 0.312 ;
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
