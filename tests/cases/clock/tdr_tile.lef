# Outline and pins of a tile, for the clock arrival script
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tdr_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 1.0 0.2 1.024 ;
    END
  END clk
  PIN tbus_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.0 0.2 2.024 ;
    END
  END tbus_in[0]
  PIN tbus_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.0 0.2 3.024 ;
    END
  END tbus_in[1]
  PIN tbus_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.0 0.2 4.024 ;
    END
  END tbus_out[0]
  PIN tbus_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.0 0.2 5.024 ;
    END
  END tbus_out[1]
  PIN cfg_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.0 0.2 6.024 ;
    END
  END cfg_in
  PIN cfg_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 7.0 0.2 7.024 ;
    END
  END cfg_out
END tdr_tile
END LIBRARY
