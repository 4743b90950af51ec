VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO riu_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN riu_sensor 0 0 ;
  SIZE 20.000 BY 16.000 ;
  SYMMETRY X Y ;
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.244 0.000 2.388 0.024 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.204 0.000 3.348 0.024 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.164 0.000 4.308 0.024 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 5.124 0.000 5.268 0.024 ;
    END
  END trim[3]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.084 0.000 6.228 0.024 ;
    END
  END trim[4]
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.044 0.000 7.188 0.024 ;
    END
  END trim[5]
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.004 0.000 8.148 0.024 ;
    END
  END enable
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 8.964 0.000 9.108 0.024 ;
    END
  END clk
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.924 0.000 10.068 0.024 ;
    END
  END alarm
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.884 0.000 11.028 0.024 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.844 0.000 11.988 0.024 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.804 0.000 12.948 0.024 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.764 0.000 13.908 0.024 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.724 0.000 14.868 0.024 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 15.684 0.000 15.828 0.024 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 16.644 0.000 16.788 0.024 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.604 0.000 17.748 0.024 ;
    END
  END code[7]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0.480 0.480 0.696 15.520 ;
        RECT 2.880 0.480 3.096 15.520 ;
        RECT 5.280 0.480 5.496 15.520 ;
        RECT 7.680 0.480 7.896 15.520 ;
        RECT 10.080 0.480 10.296 15.520 ;
        RECT 12.480 0.480 12.696 15.520 ;
        RECT 14.880 0.480 15.096 15.520 ;
        RECT 17.280 0.480 17.496 15.520 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 1.680 0.480 1.896 15.520 ;
        RECT 4.080 0.480 4.296 15.520 ;
        RECT 6.480 0.480 6.696 15.520 ;
        RECT 8.880 0.480 9.096 15.520 ;
        RECT 11.280 0.480 11.496 15.520 ;
        RECT 13.680 0.480 13.896 15.520 ;
        RECT 16.080 0.480 16.296 15.520 ;
        RECT 18.480 0.480 18.696 15.520 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.240 20.000 16.000 ;
      RECT 0.000 0.000 2.076 0.240 ;
      RECT 2.556 0.000 3.036 0.240 ;
      RECT 3.516 0.000 3.996 0.240 ;
      RECT 4.476 0.000 4.956 0.240 ;
      RECT 5.436 0.000 5.916 0.240 ;
      RECT 6.396 0.000 6.876 0.240 ;
      RECT 7.356 0.000 7.836 0.240 ;
      RECT 8.316 0.000 8.796 0.240 ;
      RECT 9.276 0.000 9.756 0.240 ;
      RECT 10.236 0.000 10.716 0.240 ;
      RECT 11.196 0.000 11.676 0.240 ;
      RECT 12.156 0.000 12.636 0.240 ;
      RECT 13.116 0.000 13.596 0.240 ;
      RECT 14.076 0.000 14.556 0.240 ;
      RECT 15.036 0.000 15.516 0.240 ;
      RECT 15.996 0.000 16.476 0.240 ;
      RECT 16.956 0.000 17.436 0.240 ;
      RECT 17.916 0.000 20.000 0.240 ;
    LAYER M5 ;
      RECT 0.000 0.000 20.000 16.000 ;
  END
END riu_sensor

END LIBRARY
