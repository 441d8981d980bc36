VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 203634 135810 ) ;
COMPONENTS 6 ;
    - data_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - data_1 SDFHx1_ASAP7_75t_L + PLACED ( 1080 4320 ) N ;
    - out_0 INVx1_ASAP7_75t_L + PLACED ( 190080 2160 ) N ;
    - out_1 INVx1_ASAP7_75t_L + PLACED ( 190080 4320 ) N ;
    - ready_tie TIEHIx1_ASAP7_75t_L + PLACED ( 190080 1620 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 108000 1080 ) N ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -272 -67405 ) ( 272 67405 )
        + FIXED ( 20272 67905 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -272 -67405 ) ( 272 67405 )
        + FIXED ( 40272 67905 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100000 42 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 3000 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 203592 3000 ) N ;
    - data_out[1] + NET data_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 203592 5000 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 203592 2000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 92000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110000 42 ) N ;
END PINS
BLOCKAGES 10 ;
    - LAYER M1 RECT ( 189634 121810 ) ( 203634 135810 ) ;
    - LAYER M2 RECT ( 189634 121810 ) ( 203634 135810 ) ;
    - LAYER M3 RECT ( 189634 121810 ) ( 203634 135810 ) ;
    - LAYER M4 RECT ( 189634 121810 ) ( 203634 135810 ) ;
    - LAYER M5 RECT ( 189634 121810 ) ( 203634 135810 ) ;
    - LAYER M6 RECT ( 189634 121810 ) ( 203634 135810 ) ;
    - LAYER M7 RECT ( 189634 121810 ) ( 203634 135810 ) ;
    - LAYER M8 RECT ( 189634 121810 ) ( 203634 135810 ) ;
    - LAYER M9 RECT ( 189634 121810 ) ( 203634 135810 ) ;
    - PLACEMENT RECT ( 189634 121810 ) ( 203634 135810 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( data_0 CLK ) ( data_1 CLK ) + USE SIGNAL ;
    - data_in[0] ( PIN data_in[0] ) ( data_0 D ) + USE SIGNAL ;
    - data_in[1] ( PIN data_in[1] ) ( data_1 D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( data_0 SE ) ( data_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( data_0 SI ) + USE SIGNAL ;
    - stored_0 ( data_0 QN ) ( out_0 A ) ( data_1 SI ) + USE SIGNAL ;
    - stored_1 ( data_1 QN ) ( out_1 A ) ( scan_buffer A ) + USE SIGNAL ;
    - data_out[0] ( PIN data_out[0] ) ( out_0 Y ) + USE SIGNAL ;
    - data_out[1] ( PIN data_out[1] ) ( out_1 Y ) + USE SIGNAL ;
    - ready ( PIN ready ) ( ready_tie H ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
