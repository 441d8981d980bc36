VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_sample
  FOREIGN views_sample 0 0 ;
  CLASS BLOCK ;
  SIZE 203.634 BY 135.81 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.988 0 100.012 0.084 ;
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
        RECT  203.55 2.988 203.634 3.012 ;
    END
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  203.55 4.988 203.634 5.012 ;
    END
  END data_out[1]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  203.55 1.988 203.634 2.012 ;
    END
  END ready
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.988 0 90.012 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.988 0 92.012 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.988 0 110.012 0.084 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  20 0.5 20.544 135.31 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  40 0.5 40.544 135.31 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER M2 ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER M3 ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER M4 ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER M5 ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER M6 ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER M7 ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER M8 ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER M9 ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
  END
END views_sample

END LIBRARY
