VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.1 1.2 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.1 2.2 ;
    END
  END b
  OBS
    LAYER M4 ;
      RECT  0.2 0.2 9.8 9.8 ;
  END
END block
END LIBRARY
