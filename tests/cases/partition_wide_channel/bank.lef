VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ctc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 180 BY 120 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 89.976 0 90.024 0.5 ;
    END
  END clk
  PIN lookup_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 40.976 0 41.024 0.5 ;
    END
  END lookup_valid
  PIN verdict_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 60.976 119.5 61.024 120 ;
    END
  END verdict_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 10 180 10.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 20 180 20.288 ;
    END
  END VSS
END ctc_bank

END LIBRARY
