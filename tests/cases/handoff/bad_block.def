VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 4 ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 0 ) ( 100 720 )
        + PLACED ( 20100 0 ) N ;
    - c_in + NET c_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 30100 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -3000 -20000 ) ( 3000 20000 )
        + FIXED ( 13000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -20000 ) ( 3000 20000 )
        + FIXED ( 63000 25000 ) N
      + PORT
        + LAYER TopMetal1 ( -500 -20000 ) ( 500 20000 )
        + FIXED ( 80500 25000 ) N ;
END PINS
END DESIGN
