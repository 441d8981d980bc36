VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
COMPONENTS 5 ;
    - data_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - data_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 4320 ) N ;
    - out_0 INVx1_ASAP7_75t_L + PLACED ( 8100 2160 ) N ;
    - out_1 INVx1_ASAP7_75t_L + PLACED ( 8100 4320 ) N ;
    - ready_tie TIEHIx1_ASAP7_75t_L + PLACED ( 8100 1620 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -272 -3500 ) ( 272 3500 )
        + FIXED ( 2272 4000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -272 -3500 ) ( 272 3500 )
        + FIXED ( 5272 4000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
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
        + FIXED ( 9958 3000 ) N ;
    - data_out[1] + NET data_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 9958 5000 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 9958 2000 ) N ;
END PINS
BLOCKAGES 10 ;
    - LAYER M1 RECT ( 8000 6000 ) ( 10000 8000 ) ;
    - LAYER M2 RECT ( 8000 6000 ) ( 10000 8000 ) ;
    - LAYER M3 RECT ( 8000 6000 ) ( 10000 8000 ) ;
    - LAYER M4 RECT ( 8000 6000 ) ( 10000 8000 ) ;
    - LAYER M5 RECT ( 8000 6000 ) ( 10000 8000 ) ;
    - LAYER M6 RECT ( 8000 6000 ) ( 10000 8000 ) ;
    - LAYER M7 RECT ( 8000 6000 ) ( 10000 8000 ) ;
    - LAYER M8 RECT ( 8000 6000 ) ( 10000 8000 ) ;
    - LAYER M9 RECT ( 8000 6000 ) ( 10000 8000 ) ;
    - PLACEMENT RECT ( 8000 6000 ) ( 10000 8000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( data_0 CLK ) ( data_1 CLK ) + USE SIGNAL ;
    - data_in[0] ( PIN data_in[0] ) ( data_0 D ) + USE SIGNAL ;
    - data_in[1] ( PIN data_in[1] ) ( data_1 D ) + USE SIGNAL ;
    - stored_0 ( data_0 QN ) ( out_0 A ) + USE SIGNAL ;
    - stored_1 ( data_1 QN ) ( out_1 A ) + USE SIGNAL ;
    - data_out[0] ( PIN data_out[0] ) ( out_0 Y ) + USE SIGNAL ;
    - data_out[1] ( PIN data_out[1] ) ( out_1 Y ) + USE SIGNAL ;
    - ready ( PIN ready ) ( ready_tie H ) + USE SIGNAL ;
END NETS
END DESIGN
