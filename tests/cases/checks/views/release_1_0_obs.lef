  OBS
    LAYER LVTN ;
     RECT  0 0 203.634 135.81 ;
    LAYER LVTP ;
     RECT  0 0 203.634 135.81 ;
    LAYER RVTN ;
     RECT  0 0 203.634 135.81 ;
    LAYER RVTP ;
     RECT  0 0 203.634 135.81 ;
    LAYER SLVTN ;
     RECT  0 0 203.634 135.81 ;
    LAYER SLVTP ;
     RECT  0 0 203.634 135.81 ;
    LAYER M1 ;
     RECT  0 0 203.634 135.81 ;
    LAYER M2 ;
     RECT  0 0 203.634 135.81 ;
    LAYER M3 ;
     RECT  0 0 203.634 135.81 ;
    LAYER M4 ;
     RECT  0 0 203.634 135.81 ;
    LAYER M5 ;
     RECT  0 0 203.634 135.81 ;
    LAYER M6 ;
     RECT  0 0 203.634 135.81 ;
    LAYER M7 ;
     RECT  0 0 203.634 135.81 ;
    LAYER M8 ;
     RECT  0 0 203.634 135.81 ;
    LAYER M9 ;
     RECT  0 0 203.634 135.81 ;
  END
