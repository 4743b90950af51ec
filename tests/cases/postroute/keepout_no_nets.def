VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN riu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
VIAS 2 ;
    - via5_6_216_288 + VIARULE M6_M5 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 9 0 0 0  + ROWCOL 1 4  ;
    - VIA34_fixed + RECT M3 ( -9 -17 ) ( 9 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( -9 -12 ) ( 9 12 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - NDR_WIDE
      + LAYER M3 WIDTH 36 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - u_sensor riu_sensor + FIXED ( 40000 20000 ) N ;
    - buffer BUFx2_TEST + PLACED ( 30000 25000 ) N ;
    - fill_edge FILLER_TEST + PLACED ( 35946 25000 ) N ;
    - decap_edge DECAPx2_TEST + PLACED ( 64000 30000 ) FS ;
    - tap TAPCELL_TEST + SOURCE DIST + FIXED ( 50000 12000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 )
      + PLACED ( 0 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 38000 30000 ) ( 62000 30000 )
      NEW M5 0 + SHAPE STRIPE ( 40588 30000 ) via5_6_216_288
      NEW M1 18 + SHAPE FOLLOWPIN ( 20000 27000 ) ( 39000 27000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 38000 32000 ) ( 62000 32000 )
      NEW M5 0 + SHAPE STRIPE ( 41788 32000 ) via5_6_216_288
      + RECT M2 ( 20000 10000 ) ( 21000 11000 ) ;
END SPECIALNETS
END DESIGN
