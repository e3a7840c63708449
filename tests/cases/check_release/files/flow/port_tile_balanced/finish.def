VERSION 5.8 ;
DESIGN port_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 118260 78840 ) ;
END DESIGN
