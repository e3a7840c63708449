# Tile whose spare register g01 has its scan enable on scan_en
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - spare_g00_00 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - spare_g00_01 TIELOx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - spare_g00_02 INVx1_ASAP7_75t_R + PLACED ( 13500 1080 ) N ;
    - spare_g01_00 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
    - spare_g01_01 TIELOx1_ASAP7_75t_R + PLACED ( 12960 1620 ) N ;
    - spare_g01_02 INVx1_ASAP7_75t_R + PLACED ( 13500 1620 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 15012 19800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 4000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 6000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SCAN
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 8000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( spare_g00_00 CLK ) ( spare_g01_00 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( spare_g01_00 SE ) + USE SCAN ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SCAN ;
    - middle ( first QN ) ( second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SCAN ;
    - spare_g00_tie ( spare_g00_01 L ) ( spare_g00_00 D ) ( spare_g00_00 SE ) ( spare_g00_00 SI ) ( spare_g00_02 A ) + USE SIGNAL ;
    - spare_g01_tie ( spare_g01_01 L ) ( spare_g01_00 D ) ( spare_g01_00 SI ) ( spare_g01_02 A ) + USE SIGNAL ;
END NETS
END DESIGN
