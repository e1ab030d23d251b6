# ==========================================================================
# seq_tile_small.lef : two-pin tile abstract for the read-back self-test
# ==========================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO seq_tile
  CLASS BLOCK ;
  FOREIGN seq_tile 0 0 ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.16 0 2.178 0.072 ;
    END
  END clk
  PIN tile_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.32 0 4.338 0.072 ;
    END
  END tile_idle
END seq_tile

END LIBRARY
