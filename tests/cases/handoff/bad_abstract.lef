VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bad_block
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20 0 20.2 0.72 ;
    END
  END a_in
  PIN b_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40 0 40.2 0.72 ;
    END
  END b_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT  10 5 16 45 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  60 5 66 45 ;
        RECT  80 5 81 45 ;
    END
  END VSS
  OBS
    LAYER Metal2 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal2 ;
     RECT  55 20 70 30 ;
  END
END bad_block
END LIBRARY
