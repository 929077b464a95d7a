# Cells and the owner-tag macro's outline for the floorplan check's own
# cases. Only sizes, classes and pin directions matter to the check.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
  SYMMETRY Y ;
END core

MACRO BUFx1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.27 BY 0.27 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END BUFx1

MACRO INVx1
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx1

MACRO NAND2x1
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END NAND2x1

MACRO SDFHx1
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  SITE core ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END SDFHx1

MACRO DFFHx1
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  SITE core ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END DFFHx1

MACRO TAPx1
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
  SITE core ;
END TAPx1

MACRO FILLx1
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
  SITE core ;
END FILLx1

MACRO DECAPx10
  CLASS CORE SPACER ;
  SIZE 0.594 BY 0.27 ;
  SITE core ;
END DECAPx10

MACRO AREAx1
  CLASS CORE ;
  SIZE 20.0 BY 20.0 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
END AREAx1

MACRO fakeregfile_64x64
  CLASS BLOCK ;
  FOREIGN fakeregfile_64x64 0 0 ;
  SIZE 8.36 BY 28.0 ;
  SYMMETRY X Y R90 ;
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.096 0.024 0.120 ;
    END
  END rdata_out[0]
  PIN raddr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.160 0.024 20.184 ;
    END
  END raddr_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.500 1.000 7.860 1.100 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 8.36 28.0 ;
  END
END fakeregfile_64x64

END LIBRARY
