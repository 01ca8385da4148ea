VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aqm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 2000
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
    - clkbuf_1 BUFx4_ASAP7_75t_L + PLACED ( 10800 2430 ) FS ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 14040 2430 ) FS ;
    - u_dense AO221x1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 2576 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M6 ( 35 2576 ) ( 5600 2576 ) ;
    - clk_trunk ( clkbuf_0 Y ) ( clkbuf_1 A ) ( u_gate CLK ) + USE CLOCK
      + ROUTED M6 ( 5900 2640 ) ( 14200 2640 )
      NEW M7 ( 10832 2640 ) ( 10832 3600 ) ;
END NETS
END DESIGN
