# Small DEF after a change, for tests/test_changed_windows.py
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
      + ROUTED M2 ( 4000 7000 ) ( 6000 7000 ) VIA12 ( * 7400 )
      NEW M2 ( 14000 3000 0 ) ( 14990 3000 0 ) VIA12 ( * 3500 ) ;
    - added ( PIN b ) + USE SIGNAL
      + ROUTED M1 ( 9980 2000 ) ( 9980 3000 )
      NEW M1 ( 9980 2000 ) VIA12_wide
      NEW M1 ( 5030 1000 ) VIA12_wide ;
    - reordered + USE SIGNAL
      + ROUTED M1 ( 16000 3000 ) ( 16000 2000 )
      NEW M2 ( 18000 2000 ) ( 16000 2000 ) ;
    - wide + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M2 ( 6000 4980 ) ( 8000 4980 )
      NEW M2 ( 16000 8000 ) ( 18000 8000 ) ;
END NETS
END DESIGN
