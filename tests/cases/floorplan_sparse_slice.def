VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aqm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 972 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 972 38610 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_arr0.u_macro fakeregfile_128x64 + FIXED ( 2000 2000 ) N ;
    - u_cell0 NAND2xp5_ASAP7_75t_L + PLACED ( 20000 1080 ) FS ;
    - u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 972 1080 ) FS ;
END COMPONENTS
END DESIGN
