VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 425600 220200 ) ;
ROW ROW_0 asap7sc7p5t 1080 78680 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_tile0 port_tile + PLACED ( 20000 20000 ) N ;
    - u_tile1 port_tile + PLACED ( 116400 20000 ) N ;
    - u_tile2 port_tile + PLACED ( 222800 20000 ) N ;
    - u_tile3 port_tile + PLACED ( 319200 20000 ) N ;
    - u_tile4 port_tile + PLACED ( 20000 142600 ) FS ;
    - u_tile5 port_tile + PLACED ( 116400 142600 ) N ;
    - u_tile6 port_tile + PLACED ( 222800 142600 ) FS ;
    - u_tile7 port_tile + PLACED ( 319200 142600 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 212800 0 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 21000 220000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 425400 110100 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
END NETS
END DESIGN
