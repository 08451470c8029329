# Bad input of the abstract check: the M9 supply straps reach 9 nm past the
# south and north edges, as the grid tool drew them before they were cut back,
# and M9 carries an obstruction, as the abstract writer made it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO bru
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN bru 0 0 ;
  SIZE 17.28 BY 8.64 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.302 0.144 4.326 ;
    END
  END in_valid
  PIN l1_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.136 4.302 17.28 4.326 ;
    END
  END l1_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 3.72 -0.009 4.92 8.649 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 12.36 0 13.56 8.64 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 17.28 8.64 ;
    LAYER M9 ;
      RECT 0 0 17.28 8.64 ;
  END
END bru

END LIBRARY
