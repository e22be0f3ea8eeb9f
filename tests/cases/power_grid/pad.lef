VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_pad
  CLASS PAD POWER ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 40.000 ;
  PIN vdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 15.000 0.000 25.000 40.000 ;
    END
  END vdd
END case_pad

END LIBRARY
