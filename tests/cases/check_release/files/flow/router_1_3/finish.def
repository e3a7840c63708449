VERSION 5.8 ;
DESIGN router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 501120 233280 ) ;
END DESIGN
