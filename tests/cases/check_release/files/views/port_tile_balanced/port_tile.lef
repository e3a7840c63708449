VERSION 5.8 ;
MACRO port_tile
  CLASS BLOCK ;
  SIZE 118.26 BY 78.84 ;
END port_tile
END LIBRARY
