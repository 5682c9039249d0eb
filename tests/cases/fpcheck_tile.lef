# ============================================================================
# fpcheck_tile.lef : tile outline for the floorplan check self-test
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gpe_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 128.034 BY 42.120 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.048 0.084 21.072 ;
    END
  END clk
END gpe_tile

END LIBRARY
