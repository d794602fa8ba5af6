VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lsdm_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 20.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.000 20.000 1.288 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 20.000 ;
  END
END lsdm_part

END LIBRARY
