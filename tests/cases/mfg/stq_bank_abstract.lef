VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO stq_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 17.28 BY 25.92 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 17.2 12.0 17.28 12.024 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 17.28 25.92 ;
    LAYER M2 ;
      RECT 0 0 17.28 25.92 ;
    LAYER M3 ;
      RECT 0 0 17.28 25.92 ;
    LAYER M4 ;
      RECT 0 0 17.1 25.92 ;
    LAYER M5 ;
      RECT 0 0 17.28 25.92 ;
    LAYER M6 ;
      RECT 0 0 17.28 25.92 ;
  END
END stq_bank

END LIBRARY
