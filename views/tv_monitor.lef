# Thermal and voltage monitor abstract

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tv_monitor
  CLASS BLOCK ;
  FOREIGN tv_monitor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 2.032 0.072 2.480 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 3.312 0.072 3.760 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 4.592 0.072 5.040 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 5.872 0.072 6.320 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 7.152 0.072 7.600 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 8.432 0.072 8.880 ;
    END
  END code[5]
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 9.712 0.072 10.160 ;
    END
  END done
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 10.992 0.072 11.440 ;
    END
  END start
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 0.048 12.272 0.072 12.720 ;
    END
  END clk
  PIN sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 13.552 0.072 14.000 ;
    END
  END sel
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 14.832 0.072 15.280 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 16.112 0.072 16.560 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 17.392 0.072 17.840 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 18.672 0.072 19.120 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 19.952 0.072 20.400 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 0.048 21.232 0.072 21.680 ;
    END
  END code[11]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
      RECT 7.744 0.000 8.288 24.000 ;
      RECT 15.744 0.000 16.288 24.000 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
      RECT 3.712 0.000 4.256 24.000 ;
      RECT 11.712 0.000 12.256 24.000 ;
      RECT 19.712 0.000 20.256 24.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 24.000 ;
    LAYER M5 ;
      RECT 0.600 0.000 24.000 24.000 ;
    LAYER M6 ;
      RECT 0.600 0.000 24.000 24.000 ;
  END
END tv_monitor

END LIBRARY
