VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN riu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 400000 ) ( 330000 400000 ) ( 330000 240000 ) ( 600000 240000 ) ( 600000 0 ) ;
COMPONENTS 17 ;
    - u_slice0 SLICE_TEST + FIXED ( 0 40000 ) N ;
    - u_slice1 SLICE_TEST + FIXED ( 145000 40000 ) N ;
    - u_slice2 SLICE_TEST + FIXED ( 290000 40000 ) FN ;
    - u_slice3 SLICE_TEST + FIXED ( 435000 40000 ) N ;
    - u_sensor SENSOR_TEST + FIXED ( 290000 10000 ) N ;
    - u_sync.meta$_DFF_P_ SDFHx1_TEST + PLACED ( 100000 300000 ) N ;
    - u_sync.q$_DFF_P_ SDFHx1_TEST + PLACED ( 104000 300000 ) N ;
    - u_core.state$_DFF_P_ SDFHx1_TEST + PLACED ( 108000 300000 ) N ;
    - u_reset.stage\[0\]$_DFF_P_ DFFHQNx1_TEST + PLACED ( 112000 300000 ) N ;
    - u_reset.stage\[1\]$_DFF_P_ DFFHQNx1_TEST + PLACED ( 116000 300000 ) N ;
    - u_fabric.state$_DFF_P_ SDFHx1_TEST + PLACED ( 320000 300000 ) N ;
    - fabric_gate ICGx1_TEST + PLACED ( 316000 300000 ) N ;
    - scan_in_buffer BUFx2_TEST + PLACED ( 2000 20000 ) N ;
    - scan_out_buffer BUFx2_TEST + PLACED ( 4000 20000 ) N ;
    - output_buffer BUFx2_TEST + PLACED ( 200000 1000 ) N ;
    - tap_0 TAPCELL_TEST + SOURCE DIST + FIXED ( 10000 1000 ) N ;
    - tap_1 TAPCELL_TEST + SOURCE DIST + FIXED ( 285000 1000 ) N ;
END COMPONENTS
PINS 18 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 100000 100000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 350000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 250000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 249000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 20000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 21000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 22000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 23000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 24000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 25000 ) N ;
    - edge_valid + NET edge_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 200000 200 ) N ;
    - uniq_valid + NET uniq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 201000 200 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 329800 300000 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 329800 301000 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 329800 302000 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 329800 303000 ) N ;
    - throttle + NET throttle + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 335000 239800 ) N ;
    - smp_ready + NET smp_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 351000 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER M1 RECT ( 290000 10224 ) ( 310000 26000 ) ;
    - LAYER M2 RECT ( 290000 10224 ) ( 310000 26000 ) ;
    - LAYER M3 RECT ( 290000 10000 ) ( 310000 26000 ) ;
    - LAYER M4 RECT ( 290000 10224 ) ( 310000 26000 ) ;
    - LAYER M5 RECT ( 290000 10224 ) ( 310000 26000 ) ;
    - PLACEMENT RECT ( 286000 6000 ) ( 314000 30000 ) ;
END BLOCKAGES
NETS 24 ;
    - clk ( PIN clk ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) ( u_sensor clk )
      ( u_sync.meta$_DFF_P_ CLK ) ( u_sync.q$_DFF_P_ CLK ) ( u_core.state$_DFF_P_ CLK )
      ( u_reset.stage\[0\]$_DFF_P_ CLK ) ( u_reset.stage\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( fabric_gate CLK ) + USE SIGNAL ;
    - fabric_clock ( fabric_gate GCLK ) ( u_fabric.state$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_slice0 scan_en ) ( u_slice1 scan_en ) ( u_slice2 scan_en ) ( u_slice3 scan_en )
      ( u_sync.meta$_DFF_P_ SE ) ( u_sync.q$_DFF_P_ SE ) ( u_core.state$_DFF_P_ SE ) ( u_fabric.state$_DFF_P_ SE )
      ( fabric_gate SE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - slice_chain_0 ( u_slice0 scan_out[0] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - slice_chain_1 ( u_slice1 scan_out[0] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - slice_chain_2 ( u_slice2 scan_out[0] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - slice_chain_3 ( u_slice3 scan_out[0] ) ( u_sync.meta$_DFF_P_ SI ) + USE SIGNAL ;
    - alarm ( u_sensor alarm ) ( u_sync.meta$_DFF_P_ D ) + USE SIGNAL ;
    - sync_meta ( u_sync.meta$_DFF_P_ QN ) ( u_sync.q$_DFF_P_ SI ) ( u_sync.q$_DFF_P_ D ) + USE SIGNAL ;
    - sync_q ( u_sync.q$_DFF_P_ QN ) ( u_core.state$_DFF_P_ D ) ( scan_out_buffer A ) + USE SIGNAL ;
    - scan_out[1] ( u_core.state$_DFF_P_ QN ) ( PIN scan_out[1] ) ( output_buffer A ) ( PIN throttle ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - edge_valid ( output_buffer Y ) ( PIN edge_valid ) ( PIN uniq_valid ) ( PIN smp_ready ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_in_buffer A ) + USE SIGNAL ;
    - fabric_scan ( scan_in_buffer Y ) ( u_fabric.state$_DFF_P_ SI ) + USE SIGNAL ;
    - fabric_state ( u_fabric.state$_DFF_P_ QN ) ( u_core.state$_DFF_P_ SI ) ( PIN irq ) + USE SIGNAL ;
    - hsel ( PIN hsel ) ( u_fabric.state$_DFF_P_ D ) ( fabric_gate ENA ) + USE SIGNAL ;
    - hresetn ( PIN hresetn ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( u_slice0 key ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_reset.stage\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - reset_meta ( u_reset.stage\[0\]$_DFF_P_ QN ) ( u_reset.stage\[1\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
