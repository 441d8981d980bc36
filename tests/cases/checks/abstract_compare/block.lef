VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blenheim_dpc
  FOREIGN blenheim_dpc 0 0 ;
  CLASS BLOCK ;
  SIZE 20.000 BY 10.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.008 0 10.032 0.084 ;
    END
  END clk
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.248 20.000 4.272 ;
    END
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.000 0.000 2.544 10.000 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 20.000 8.000 ;
     RECT  0.000 8.000 18.000 10.000 ;
    LAYER M2 ;
     RECT  0.000 0.000 20.000 8.000 ;
     RECT  0.000 8.000 18.000 10.000 ;
  END
END blenheim_dpc

END LIBRARY
