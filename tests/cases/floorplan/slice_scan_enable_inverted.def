VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN riu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_memory MEM_TEST + FIXED ( 0 0 ) FN ;
    - tap_0 TAPCELL_TEST + SOURCE DIST + FIXED ( 10000 0 ) N ;
    - tap_1 TAPCELL_TEST + SOURCE DIST + FIXED ( 10000 19000 ) N ;
    - flop_0 SDFHx1_TEST + PLACED ( 12000 2000 ) N ;
    - flop_1 SDFHx1_TEST + PLACED ( 12000 4000 ) FS ;
    - flop_2 SDFHx1_TEST + PLACED ( 16000 2000 ) N ;
    - flop_3 SDFHx1_TEST + PLACED ( 16000 4000 ) FS ;
    - scan_in_buffer BUFx2_TEST + PLACED ( 12000 1000 ) N ;
    - scan_out_buffer BUFx2_TEST + PLACED ( 14000 1000 ) N ;
    - enable_inverter INVx1_TEST + PLACED ( 15000 1000 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -10000 -144 ) ( 10000 144 )
        + FIXED ( 10000 18000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 11000 120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 11500 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 12000 120 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 12500 120 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 13000 120 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 13500 120 ) N ;
    - key + NET key + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 14000 120 ) N ;
    - response + NET response + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 14500 120 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( u_memory clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_3 SE ) ( enable_inverter A ) + USE SIGNAL ;
    - scan_en_inverted ( enable_inverter Y ) ( flop_2 SE ) + USE SIGNAL ;
    - key ( PIN key ) ( flop_0 D ) ( flop_1 D ) ( flop_3 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer A ) + USE SIGNAL ;
    - chain_0_0 ( scan_in_buffer Y ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_0 QN ) ( flop_1 SI ) ( flop_2 D ) + USE SIGNAL ;
    - chain_0_2 ( flop_1 QN ) ( scan_out_buffer A ) ( PIN response ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_1_1 ( flop_2 QN ) ( flop_3 SI ) + USE SIGNAL ;
    - scan_out[1] ( flop_3 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - memory_data ( u_memory data ) + USE SIGNAL ;
END NETS
SCANCHAINS 2 ;
    - chain_0
      + START PIN scan_in[0]
      + FLOATING flop_0 ( IN SI ) ( OUT QN ) flop_1 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[0] ;
    - chain_1
      + START PIN scan_in[1]
      + FLOATING flop_2 ( IN SI ) ( OUT QN ) flop_3 ( IN SI ) ( OUT QN )
      + STOP PIN scan_out[1] ;
END SCANCHAINS
END DESIGN
