VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lut_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - inv_2 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - inv_3 INVx1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - buf_1 BUFx2_ASAP7_75t_LVT + PLACED ( 300 0 ) N ;
END COMPONENTS
END DESIGN
