VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aqm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
COMPONENTS 5 ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
    - clkbuf_1 BUFx4_ASAP7_75t_L + PLACED ( 10800 2430 ) FS ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 14040 2430 ) FS ;
    - u_dense AO221x1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_next INVx1_ASAP7_75t_L + PLACED ( 2700 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6012 19958 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED M5 ( 6012 19958 ) ( 6012 2560 ) ;
    - clknet_0 ( clkbuf_0 Y ) ( clkbuf_1 A ) ( u_gate CLK ) + USE CLOCK
      + ROUTED M3 ( 5800 2560 ) ( 5800 9000 )
      NEW M5 ( 5796 9000 ) ( 5796 9600 ) ;
    - sig_a ( u_dense Y ) ( u_next A ) + USE SIGNAL
      + ROUTED M6 ( 1000 5328 ) ( 9000 5328 ) ;
END NETS
END DESIGN
