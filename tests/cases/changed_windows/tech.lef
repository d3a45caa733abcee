VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  # not the width: WIDTH 0.5 ;
  WIDTH 0.018 ;
  PROPERTY LEF58_SPACING "
    SPACING 0.018 ENDOFLINE 0.025 WITHIN 0.04 ; " ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.036 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.018
    WIDTH 0.025 0.054 ;
END M2

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.009 -0.013 0.009 0.013 ;
END VIA12

END LIBRARY
