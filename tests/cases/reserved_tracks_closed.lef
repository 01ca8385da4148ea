VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tracks_case
  FOREIGN tracks_case 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN probe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  6 3.264 6.5 3.296 ;
    END
  END probe
  OBS
    LAYER M5 ;
     RECT  0 0 10 5 ;
    LAYER M6 ;
     RECT  0 0 10 0.16 ;
     RECT  0 0.256 10 0.416 ;
     RECT  0 0.512 10 0.672 ;
     RECT  0 0.768 10 0.928 ;
     RECT  0 1.024 10 1.184 ;
     RECT  2 1.2 3 1.25 ;
     RECT  0 1.28 10 1.44 ;
     RECT  0 1.536 10 1.696 ;
     RECT  0 1.792 10 1.952 ;
     RECT  0 2.048 10 2.208 ;
     RECT  0 2.304 10 2.464 ;
     RECT  0 2.56 10 2.72 ;
     RECT  0 2.816 10 2.976 ;
     RECT  0 3.072 10 3.232 ;
     RECT  0 3.328 10 3.488 ;
     RECT  0 3.584 10 3.744 ;
     RECT  0 3.84 10 4 ;
     RECT  0 4.096 10 4.256 ;
     RECT  0 4.352 10 4.512 ;
     RECT  0 4.608 10 4.768 ;
     RECT  0 4.864 10 5 ;
  END
END tracks_case
END LIBRARY
