VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO port_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN port_tile 0 0 ;
  SIZE 86.4 BY 57.6 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 43.188 57.4 43.212 57.6 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.188 57.4 40.212 57.6 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 46.188 57.4 46.212 57.6 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 86.4 57.6 ;
  END
END port_tile

END LIBRARY
