VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO SLICE_TEST
  CLASS BLOCK ;
  SIZE 135 BY 200 ;
  PIN clk DIRECTION INPUT ; USE CLOCK ; END clk
  PIN scan_en DIRECTION INPUT ; USE SIGNAL ; END scan_en
  PIN scan_in[0] DIRECTION INPUT ; USE SIGNAL ; END scan_in[0]
  PIN scan_out[0] DIRECTION OUTPUT ; USE SIGNAL ; END scan_out[0]
  PIN key DIRECTION INPUT ; USE SIGNAL ; END key
  PIN response DIRECTION OUTPUT ; USE SIGNAL ; END response
  OBS
    LAYER M6 ;
      RECT 0.000 0.000 135.000 200.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 135.000 200.000 ;
  END
END SLICE_TEST

END LIBRARY
