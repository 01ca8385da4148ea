VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tracks_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
TRACKS X 12 DO 208 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 20 STEP 256 LAYER M6 ;
TRACKS Y 80 DO 20 STEP 256 LAYER M6 ;
TRACKS Y 144 DO 19 STEP 256 LAYER M6 ;
END DESIGN
