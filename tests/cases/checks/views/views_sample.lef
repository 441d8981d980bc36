VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_sample
  FOREIGN views_sample 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 0 5.012 0.084 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.988 0.084 3.012 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END data_in[1]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 2.988 10 3.012 ;
    END
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 4.988 10 5.012 ;
    END
  END data_out[1]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 1.988 10 2.012 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0.5 2.544 7.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5 0.5 5.544 7.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 8 ;
    LAYER M2 ;
     RECT  0 0 10 8 ;
    LAYER M3 ;
     RECT  0 0 10 8 ;
    LAYER M4 ;
     RECT  0 0 10 8 ;
    LAYER M5 ;
     RECT  0 0 10 8 ;
    LAYER M6 ;
     RECT  0 0 10 8 ;
    LAYER M7 ;
     RECT  0 0 10 8 ;
    LAYER M8 ;
     RECT  0 0 10 8 ;
    LAYER M9 ;
     RECT  0 0 10 8 ;
  END
END views_sample

END LIBRARY
