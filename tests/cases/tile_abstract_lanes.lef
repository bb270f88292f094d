# ============================================================================
# tile_abstract_lanes.lef : small tile abstract, every ring wire in a lane
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO iq_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN iq_tile 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN grant
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.6 5.412 10.8 5.436 ;
    END
  END grant
  PIN bcast_tag
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  3.24 10.6 3.258 10.8 ;
    END
  END bcast_tag
  PIN pay_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.0 10.6 5.024 10.8 ;
    END
  END pay_in[0]
  PIN pay_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.048 10.6 5.072 10.8 ;
    END
  END pay_in[1]
  OBS
    LAYER M1 ;
     RECT  0.54 0.54 10.26 10.26 ;
    LAYER M3 ;
     RECT  3.24 10.1 3.258 10.65 ;
     RECT  4.0 4.0 4.018 6.0 ;
    LAYER M4 ;
     RECT  9.9 5.412 10.7 5.436 ;
    LAYER M5 ;
     RECT  5.0 10.2 5.024 10.632 ;
     RECT  5.048 10.2 5.072 10.632 ;
  END
END iq_tile

END LIBRARY
