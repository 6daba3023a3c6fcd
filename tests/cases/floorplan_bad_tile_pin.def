VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lut_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 180000 ) ;
COMPONENTS 19 ;
    - tile_0 lut_tile + FIXED ( 10000 10000 ) N ;
    - tile_1 lut_tile + FIXED ( 68622 10000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 130000 2000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 130000 2270 ) FS ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 130000 2540 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 130000 2810 ) FS ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 130000 3080 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 130000 3350 ) FS ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 130000 3620 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 130000 3890 ) FS ;
    - end_0 INVx2_ASAP7_75t_R + PLACED ( 132000 2000 ) N ;
    - end_1 INVx2_ASAP7_75t_R + PLACED ( 132000 2270 ) FS ;
    - end_2 INVx2_ASAP7_75t_R + PLACED ( 132000 2540 ) N ;
    - end_3 INVx2_ASAP7_75t_R + PLACED ( 132000 2810 ) FS ;
    - end_4 INVx2_ASAP7_75t_R + PLACED ( 132000 3080 ) N ;
    - end_5 INVx2_ASAP7_75t_R + PLACED ( 132000 3350 ) FS ;
    - end_6 INVx2_ASAP7_75t_R + PLACED ( 132000 3620 ) N ;
    - end_7 INVx2_ASAP7_75t_R + PLACED ( 132000 3890 ) FS ;
    - tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 134000 2000 ) N ;
END COMPONENTS
PINS 16 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 90000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 90192 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 90384 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 90576 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 90768 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 90960 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 91152 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 91344 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 130012 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 130204 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 130396 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 130588 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 130780 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 130972 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 131164 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 131356 42 ) N ;
END PINS
NETS 41 ;
    - scan_in[0] ( PIN scan_in[0] ) ( tile_0 scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( tile_0 scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( tile_0 scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( tile_0 scan_in[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( tile_0 scan_in[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( tile_0 scan_in[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( tile_0 scan_in[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( tile_0 scan_in[7] ) + USE SIGNAL ;
    - link_0 ( tile_0 scan_out[0] ) ( tile_1 scan_in[0] ) + USE SIGNAL ;
    - link_1 ( tile_0 scan_out[1] ) ( tile_1 scan_in[1] ) + USE SIGNAL ;
    - link_2 ( tile_0 scan_out[2] ) ( tile_1 scan_in[2] ) + USE SIGNAL ;
    - link_3 ( tile_0 scan_out[3] ) ( tile_1 scan_in[3] ) + USE SIGNAL ;
    - link_4 ( tile_0 scan_out[4] ) ( tile_1 scan_in[4] ) + USE SIGNAL ;
    - link_5 ( tile_0 scan_out[5] ) ( tile_1 scan_in[5] ) + USE SIGNAL ;
    - link_6 ( tile_0 scan_out[6] ) ( tile_1 scan_in[6] ) + USE SIGNAL ;
    - link_7 ( tile_0 scan_out[7] ) ( tile_1 scan_in[7] ) + USE SIGNAL ;
    - tail_0 ( tile_1 scan_out[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - tail_1 ( tile_1 scan_out[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - tail_2 ( tile_1 scan_out[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - tail_3 ( tile_1 scan_out[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - tail_4 ( tile_1 scan_out[4] ) ( flop_4 SI ) + USE SIGNAL ;
    - tail_5 ( tile_1 scan_out[5] ) ( flop_5 SI ) + USE SIGNAL ;
    - tail_6 ( tile_1 scan_out[6] ) ( flop_6 SI ) + USE SIGNAL ;
    - tail_7 ( tile_1 scan_out[7] ) ( flop_7 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( end_0 A ) + USE SIGNAL ;
    - chain_1 ( flop_1 QN ) ( end_1 A ) + USE SIGNAL ;
    - chain_2 ( flop_2 QN ) ( end_2 A ) + USE SIGNAL ;
    - chain_3 ( flop_3 QN ) ( end_3 A ) + USE SIGNAL ;
    - chain_4 ( flop_4 QN ) ( end_4 A ) + USE SIGNAL ;
    - chain_5 ( flop_5 QN ) ( end_5 A ) + USE SIGNAL ;
    - chain_6 ( flop_6 QN ) ( end_6 A ) + USE SIGNAL ;
    - chain_7 ( flop_7 QN ) ( end_7 A ) + USE SIGNAL ;
    - scan_out[0] ( end_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( end_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( end_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( end_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( end_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( end_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( end_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( end_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - index_0 ( tie_0 L ) ( tile_0 idx_data[0] ) ( tile_1 idx_data[0] ) ( tile_1 idx_data[1] ) + USE SIGNAL ;
END NETS
END DESIGN
