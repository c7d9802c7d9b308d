VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ssm_tile
  FOREIGN ssm_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 118.8 ;
  PIN state_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  119.7 59.4 120 59.424 ;
    END
  END state_in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1.08 115.233 117.72 115.521 ;
    END
  END VDD
END ssm_tile

END LIBRARY
