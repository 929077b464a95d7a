# Layers and vias for the floorplan check's own cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.001 ;

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
  PROPERTY LEF58_SPACING " SPACING 0.03 ENDOFLINE 0.0375 WITHIN 0.04 ; " ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
END M6

LAYER V6
  TYPE CUT ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
END M7

LAYER V7
  TYPE CUT ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.08 ;
  WIDTH 0.04 ;
END M8

LAYER V8
  TYPE CUT ;
END V8

LAYER M9
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.08 ;
  WIDTH 0.04 ;
END M9

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA23

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA45

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.012 -0.016 0.012 0.016 ;
  LAYER V5 ;
    RECT -0.012 -0.016 0.012 0.016 ;
  LAYER M6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
END VIA56

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
END VIA67

VIA VIA78 DEFAULT
  LAYER M7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER V7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M8 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA78

VIA VIA89 DEFAULT
  LAYER M8 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V8 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER M9 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA89

END LIBRARY
