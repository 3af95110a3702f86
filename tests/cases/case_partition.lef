VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 49.9 0 50.1 0.5 ;
    END
  END clk
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 100 ;
  END
END case_partition

END LIBRARY
