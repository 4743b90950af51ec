VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2_TEST
  CLASS CORE ;
  SIZE 0.540 BY 0.270 ;
  PIN A DIRECTION INPUT ; USE SIGNAL ; END A
  PIN Y DIRECTION OUTPUT ; USE SIGNAL ; END Y
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END BUFx2_TEST

MACRO FILLER_TEST
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END FILLER_TEST

MACRO DECAPx2_TEST
  CLASS CORE SPACER ;
  SIZE 0.216 BY 0.270 ;
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END DECAPx2_TEST

MACRO TAPCELL_TEST
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; END VSS
END TAPCELL_TEST

END LIBRARY
