VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blenheim_dpc
  FOREIGN blenheim_dpc 0 0 ;
  CLASS BLOCK ;
  SIZE 203.634 BY 135.81 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.808 0 101.832 0.084 ;
    END
  END clk
  PIN m_rgb_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  203.55 7.248 203.634 7.272 ;
    END
  END m_rgb_tdata[0]
  PIN s_raw_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.584 0.084 7.608 ;
    END
  END s_raw_tdata[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  198.215 1.881 198.759 121.31 ;
        RECT  191.195 1.881 191.739 121.31 ;
        RECT  184.175 1.881 184.719 133.929 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  194.705 1.85 195.249 121.31 ;
        RECT  187.685 1.85 188.229 133.929 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER LVTP ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER RVTN ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER RVTP ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER SLVTN ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
    LAYER SLVTP ;
     RECT  0 0 203.634 121.81 ;
     RECT  0 121.81 189.634 135.81 ;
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
END blenheim_dpc

END LIBRARY
