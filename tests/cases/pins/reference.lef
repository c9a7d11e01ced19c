# =============================================================================
# reference.lef
# Three-pin block with every pin in place
# =============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pins_case
  FOREIGN pins_case 0 0 ;
  CLASS BLOCK ;
  SIZE 10.08 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.016 5.316 5.04 5.4 ;
    END
  END clk
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.996 2.16 10.08 2.184 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.996 2.256 10.08 2.28 ;
    END
  END data[1]
  OBS
    LAYER M1 ;
     RECT  0 0 10.08 5.4 ;
  END
END pins_case
END LIBRARY
