VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ppe_case
  FOREIGN ppe_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.0 0 5.024 0.096 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.0 0 7.024 0.096 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  3.72 1.08 3.84 8.92 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  9.12 1.08 9.24 8.92 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20.0 10.0 ;
    LAYER M5 ;
     RECT  1.08 0.2 18.9 9.7 ;
  END
END ppe_case

END LIBRARY
