VERSION 5.8 ;
MACRO lpbk_quad
  CLASS BLOCK ;
  SIZE 50 BY 50 ;
  PIN VDD
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 19.94 1.0 20.06 49.0 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 21.94 1.0 22.06 49.0 ;
    END
  END VSS
END lpbk_quad
END LIBRARY
