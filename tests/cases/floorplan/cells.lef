VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO SDFHx1_TEST
  CLASS CORE ;
  SIZE 2 BY 1 ;
  PIN CLK DIRECTION INPUT ; USE CLOCK ; END CLK
  PIN D DIRECTION INPUT ; USE SIGNAL ; END D
  PIN SE DIRECTION INPUT ; USE SIGNAL ; END SE
  PIN SI DIRECTION INPUT ; USE SIGNAL ; END SI
  PIN QN DIRECTION OUTPUT ; USE SIGNAL ; END QN
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END SDFHx1_TEST

MACRO DFFHQNx1_TEST
  CLASS CORE ;
  SIZE 2 BY 1 ;
  PIN CLK DIRECTION INPUT ; USE CLOCK ; END CLK
  PIN D DIRECTION INPUT ; USE SIGNAL ; END D
  PIN QN DIRECTION OUTPUT ; USE SIGNAL ; END QN
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END DFFHQNx1_TEST

MACRO BUFx2_TEST
  CLASS CORE ;
  SIZE 1 BY 1 ;
  PIN A DIRECTION INPUT ; USE SIGNAL ; END A
  PIN Y DIRECTION OUTPUT ; USE SIGNAL ; END Y
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END BUFx2_TEST

MACRO INVx1_TEST
  CLASS CORE ;
  SIZE 1 BY 1 ;
  PIN A DIRECTION INPUT ; USE SIGNAL ; END A
  PIN Y DIRECTION OUTPUT ; USE SIGNAL ; END Y
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END INVx1_TEST

MACRO ICGx1_TEST
  CLASS CORE ;
  SIZE 2 BY 1 ;
  PIN CLK DIRECTION INPUT ; USE CLOCK ; END CLK
  PIN ENA DIRECTION INPUT ; USE SIGNAL ; END ENA
  PIN SE DIRECTION INPUT ; USE SIGNAL ; END SE
  PIN GCLK DIRECTION OUTPUT ; USE CLOCK ; END GCLK
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END ICGx1_TEST

MACRO TAPCELL_TEST
  CLASS CORE WELLTAP ;
  SIZE 1 BY 1 ;
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END TAPCELL_TEST

MACRO MEM_TEST
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN clk DIRECTION INPUT ; USE CLOCK ; END clk
  PIN data DIRECTION OUTPUT ; USE SIGNAL ; END data
END MEM_TEST

MACRO MEM_HALF_TEST
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk DIRECTION INPUT ; USE CLOCK ; END clk
  PIN data DIRECTION OUTPUT ; USE SIGNAL ; END data
END MEM_HALF_TEST

MACRO SLICE_TEST
  CLASS BLOCK ;
  SIZE 135 BY 200 ;
  PIN clk DIRECTION INPUT ; USE CLOCK ; END clk
  PIN scan_en DIRECTION INPUT ; USE SIGNAL ; END scan_en
  PIN scan_in[0] DIRECTION INPUT ; USE SIGNAL ; END scan_in[0]
  PIN scan_out[0] DIRECTION OUTPUT ; USE SIGNAL ; END scan_out[0]
  PIN key DIRECTION INPUT ; USE SIGNAL ; END key
  PIN response DIRECTION OUTPUT ; USE SIGNAL ; END response
END SLICE_TEST

MACRO SENSOR_TEST
  CLASS BLOCK ;
  SIZE 20 BY 16 ;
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
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.000 0.480 1.216 15.520 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.240 20.000 16.000 ;
  END
END SENSOR_TEST

END LIBRARY
