VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 34 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - cell_4 INVx1_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - cell_5 AO21x1_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - cell_6 AO21x1_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - cell_7 AO21x1_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - cell_8 INVx1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - cell_9 INVx1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - cell_10 INVx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - cell_11 INVx1_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - cell_12 INVx1_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - cell_13 INVx1_ASAP7_75t_R + PLACED ( 13000 0 ) N ;
    - cell_14 INVx1_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - cell_15 INVx1_ASAP7_75t_R + PLACED ( 15000 0 ) N ;
    - cell_16 INVx1_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
    - cell_17 INVx1_ASAP7_75t_R + PLACED ( 17000 0 ) N ;
    - cell_18 BUFx2_ASAP7_75t_L + PLACED ( 18000 0 ) N ;
    - cell_19 BUFx2_ASAP7_75t_L + PLACED ( 19000 0 ) N ;
    - cell_20 BUFx2_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - cell_21 BUFx2_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
    - cell_22 BUFx2_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - cell_23 BUFx2_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - cell_24 BUFx2_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - cell_25 FILLER_ASAP7_75t_SL + PLACED ( 5000 270 ) N ;
    - cell_26 FILLER_ASAP7_75t_SL + PLACED ( 6000 270 ) N ;
    - cell_27 FILLER_ASAP7_75t_SL + PLACED ( 7000 270 ) N ;
    - cell_28 FILLER_ASAP7_75t_SL + PLACED ( 8000 270 ) N ;
    - cell_29 DECAPx1_ASAP7_75t_SL + PLACED ( 9000 270 ) N ;
    - cell_30 DECAPx1_ASAP7_75t_SL + PLACED ( 10000 270 ) N ;
    - cell_31 TAPCELL_ASAP7_75t_L + PLACED ( 11000 270 ) N ;
    - cell_32 TAPCELL_ASAP7_75t_L + PLACED ( 12000 270 ) N ;
    - cell_33 TAPCELL_ASAP7_75t_L + PLACED ( 13000 270 ) N ;
END COMPONENTS
END DESIGN
