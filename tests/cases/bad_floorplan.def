VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aqm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 972 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 972 38610 N DO 700 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M6 ;
TRACKS X 12 DO 833 STEP 48 LAYER M6 ;
COMPONENTS 1 ;
    - u_arr0.u_macro fakeregfile_128x64 + FIXED ( 2000 2000 ) E ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20004 ) N ;
    - enq_data[0] + NET enq_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10020 39958 ) N ;
    - deq_data[0] + NET deq_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5028 42 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ;
    - enq_data[0] ( PIN enq_data[0] ) ;
    - deq_data[0] ( PIN deq_data[0] ) ;
END NETS
END DESIGN
