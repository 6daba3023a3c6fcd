VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lut_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 40 ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - inv_2 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - inv_3 INVx1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - inv_4 INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - inv_5 INVx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - inv_6 INVx1_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - inv_7 INVx1_ASAP7_75t_R + PLACED ( 378 0 ) N ;
    - inv_8 INVx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - inv_9 INVx1_ASAP7_75t_R + PLACED ( 486 0 ) N ;
    - inv_10 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - inv_11 INVx1_ASAP7_75t_R + PLACED ( 594 0 ) N ;
    - inv_12 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - inv_13 INVx1_ASAP7_75t_R + PLACED ( 702 0 ) N ;
    - inv_14 INVx1_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - inv_15 INVx1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - inv_16 INVx1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - inv_17 INVx1_ASAP7_75t_R + PLACED ( 918 0 ) N ;
    - inv_18 INVx1_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 54 0 ) N ;
    - nand_2 NAND2xp5_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - nand_3 NAND2xp5_ASAP7_75t_L + PLACED ( 162 0 ) N ;
    - buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 54 0 ) N ;
    - buf_2 BUFx2_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - buf_3 BUFx2_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
    - buf_4 BUFx2_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - filler_1 FILLER_ASAP7_75t_SL + PLACED ( 54 0 ) N ;
    - filler_2 FILLER_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - filler_3 FILLER_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
    - filler_4 FILLER_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - filler_5 FILLER_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - filler_6 FILLER_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - filler_7 FILLER_ASAP7_75t_SL + PLACED ( 378 0 ) N ;
    - filler_8 FILLER_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - filler_9 FILLER_ASAP7_75t_SL + PLACED ( 486 0 ) N ;
    - filler_10 FILLER_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - decap_1 DECAPx1_ASAP7_75t_SL + PLACED ( 54 0 ) N ;
    - \g_tile[0].u_tile lut_tile + FIXED ( 0 5000 ) N ;
    - \g_tile[1].u_tile lut_tile + FIXED ( 0 10000 ) N ;
END COMPONENTS
END DESIGN
