VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lut_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 485622 203040 ) ;
COMPONENTS 9 ;
    - g_tile\[0\].u_tile lut_tile + FIXED ( 10368 17820 ) N ;
    - g_tile\[1\].u_tile lut_tile + FIXED ( 69120 17820 ) N ;
    - g_tile\[2\].u_tile lut_tile + FIXED ( 127872 17820 ) N ;
    - g_tile\[3\].u_tile lut_tile + FIXED ( 186624 17820 ) N ;
    - g_tile\[4\].u_tile lut_tile + FIXED ( 245376 17820 ) N ;
    - g_tile\[5\].u_tile lut_tile + FIXED ( 304128 17820 ) N ;
    - g_tile\[6\].u_tile lut_tile + FIXED ( 362880 17820 ) N ;
    - g_tile\[7\].u_tile lut_tile + FIXED ( 421632 17820 ) N ;
    - u_seq_ctrl.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 240000 190000 ) N ;
END COMPONENTS
END DESIGN
