VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 21 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - cell_3 SDFHx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - cell_4 INVx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - cell_5 INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - cell_6 INVx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - cell_7 BUFx2_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - cell_8 BUFx2_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - cell_9 SDFHx1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - cell_10 TAPCELL_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - cell_11 TAPCELL_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - cell_12 TAPCELL_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - cell_13 TAPCELL_ASAP7_75t_R + PLACED ( 13000 0 ) N ;
    - cell_14 TAPCELL_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - cell_15 TAPCELL_ASAP7_75t_R + PLACED ( 15000 0 ) N ;
    - cell_16 TAPCELL_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
    - cell_17 TAPCELL_ASAP7_75t_R + PLACED ( 17000 0 ) N ;
    - cell_18 TAPCELL_ASAP7_75t_R + PLACED ( 18000 0 ) N ;
    - cell_19 TAPCELL_ASAP7_75t_R + PLACED ( 19000 0 ) N ;
    - cell_20 fakeram_256x128 + PLACED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
