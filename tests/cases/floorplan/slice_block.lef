# Outline and scan pins of a small stand-in for the slice, for the top's case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fpk_slice
  CLASS BLOCK ;
  SIZE 20.0 BY 26.0 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.000 25.916 1.024 26.000 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.480 25.916 1.504 26.000 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.960 25.916 1.984 26.000 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.440 25.916 2.464 26.000 ;
    END
  END scan_out[1]
  PIN quad_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.000 25.916 5.024 26.000 ;
    END
  END quad_valid[0]
  OBS
    LAYER M5 ;
      RECT 0 0 20.0 26.0 ;
  END
END fpk_slice

END LIBRARY
