VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aqm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 216 270 N DO 1100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_slice0 fakeregfile_128x64 + FIXED ( 2000 2000 ) N ;
    - u_slice1 fakeregfile_128x64 + FIXED ( 30000 2000 ) N ;
END COMPONENTS
END DESIGN
