VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 50004 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - first DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 50004 49804 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 20004 49804 ) N ;
    - spine_out[0] + NET spine_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 200 )
        + PLACED ( 30004 49804 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( first CLK ) + USE CLOCK ;
    - rx_data[0] ( PIN rx_data[0] ) ( first D ) + USE SIGNAL ;
    - spine_out[0] ( PIN spine_out[0] ) ( first QN ) + USE SIGNAL ;
END NETS
END DESIGN
