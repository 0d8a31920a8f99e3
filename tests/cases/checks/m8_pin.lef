VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO stack_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 0 0 0.544 20 ;
      LAYER M8 ;
        RECT 0 9.712 20 10.288 ;
    END
  END VDD
  OBS
    LAYER V7 ;
      RECT 0.2 9.8 0.344 10.2 ;
  END
END stack_case

END LIBRARY
