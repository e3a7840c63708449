# Top whose used spare g14 is on chain 0 behind u_tile0, g15 is left tied and g16 has its SI tied
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 425600 220200 ) ;
ROW ROW_0 asap7sc7p5t 1080 99900 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 100170 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_tile0 port_tile + PLACED ( 20000 20000 ) N ;
    - u_tile1 port_tile + PLACED ( 116400 20000 ) N ;
    - u_tile2 port_tile + PLACED ( 212800 20000 ) N ;
    - u_tile3 port_tile + PLACED ( 309200 20000 ) N ;
    - u_tile4 port_tile + PLACED ( 20000 142600 ) FS ;
    - u_tile5 port_tile + PLACED ( 116400 142600 ) FS ;
    - u_tile6 port_tile + PLACED ( 212800 142600 ) FS ;
    - u_tile7 port_tile + PLACED ( 309200 142600 ) FS ;
    - top_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 99900 ) N ;
    - top_1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 100170 ) FS ;
    - spare_g14_00 SDFHx1_ASAP7_75t_R + PLACED ( 10800 99900 ) N ;
    - spare_g14_01 TIELOx1_ASAP7_75t_R + PLACED ( 12960 99900 ) N ;
    - spare_g15_00 SDFHx1_ASAP7_75t_R + PLACED ( 16200 99900 ) N ;
    - spare_g15_01 TIELOx1_ASAP7_75t_R + PLACED ( 18360 99900 ) N ;
    - spare_g16_00 SDFHx1_ASAP7_75t_R + PLACED ( 10800 100170 ) FS ;
    - spare_g16_01 TIELOx1_ASAP7_75t_R + PLACED ( 12960 100170 ) FS ;
    - spare_g17_00 SDFHx1_ASAP7_75t_R + PLACED ( 16200 100170 ) FS ;
    - spare_g17_01 TIELOx1_ASAP7_75t_R + PLACED ( 18360 100170 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 8000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 104000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 106000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 108000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SCAN
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 110000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SCAN
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 112000 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( top_0 CLK ) ( top_1 CLK ) ( spare_g14_00 CLK ) ( spare_g15_00 CLK ) ( spare_g16_00 CLK ) ( spare_g17_00 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( top_0 SE ) ( top_1 SE ) ( spare_g14_00 SE ) ( spare_g16_00 SE ) + USE SCAN ;
    - scan_in[0] ( PIN scan_in[0] ) ( top_0 SI ) + USE SCAN ;
    - top_0_out ( top_0 QN ) ( u_tile0 scan_in[0] ) + USE SCAN ;
    - tile_0_out ( u_tile0 scan_out[0] ) ( spare_g14_00 SI ) + USE SCAN ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_g14_00 QN ) + USE SCAN ;
    - scan_in[1] ( PIN scan_in[1] ) ( top_1 SI ) + USE SCAN ;
    - top_1_out ( top_1 QN ) + USE SCAN ;
    - scan_out[1] ( PIN scan_out[1] ) ( spare_g16_00 QN ) + USE SCAN ;
    - spare_g15_tie ( spare_g15_01 L ) ( spare_g15_00 D ) ( spare_g15_00 SE ) ( spare_g15_00 SI ) + USE SIGNAL ;
    - spare_g16_tie ( spare_g16_01 L ) ( spare_g16_00 D ) ( spare_g16_00 SI ) + USE SIGNAL ;
    - spare_g17_tie ( spare_g17_01 L ) ( spare_g17_00 D ) ( spare_g17_00 SE ) ( spare_g17_00 SI ) + USE SIGNAL ;
END NETS
END DESIGN
