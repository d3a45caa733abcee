# Small DEF before a change, for tests/test_changed_windows.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - VIA12_wide + RECT M1 ( -40 -9 ) ( 40 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -40 -9 ) ( 40 9 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - WIDE
      + LAYER M1 WIDTH 54 SPACING 54
      + LAYER M2 WIDTH 54 SPACING 54
    ;
END NONDEFAULTRULES
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) ;
END SPECIALNETS
NETS 5 ;
    - kept ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 1000 ) ;
    - moved + USE SIGNAL
      + ROUTED M2 ( 1000 8000 ) ( 3000 8000 )
      NEW M1 ( 17000 1000 ) ( 17000 2000 ) ;
    - gone + USE SIGNAL
      + ROUTED M1 ( 12000 8000 ) ( 12000 9000 ) ;
    - reordered + USE SIGNAL
      + ROUTED M2 ( 16000 2000 ) ( 18000 2000 )
      NEW M1 ( 16000 2000 ) ( 16000 3000 ) ;
    - wide + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M2 ( 6000 4960 ) ( 8000 4960 )
      NEW M2 ( 16000 8000 ) ( 18000 8000 ) ;
END NETS
END DESIGN
