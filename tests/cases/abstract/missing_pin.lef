VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO woad_sfb
  FOREIGN woad_sfb 0 0 ;
  CLASS BLOCK ;
  SIZE 153.6 BY 96.48 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.721000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.424500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.448875 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 61.146811 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.169325 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  76.7 0 76.9 0.72 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.721000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.424500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.448875 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 61.146811 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.169325 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  14.3 0 14.5 0.72 ;
    END
  END in_valid
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.721000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.424500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.448875 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 61.146811 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.169325 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  23.9 0 24.1 0.72 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.721000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 12.424500 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 13.448875 LAYER Metal2 ;
    ANTENNAMAXSIDEAREACAR 61.146811 LAYER Metal2 ;
    ANTENNAMAXCUTCAR 0.169325 LAYER Via2 ;
    PORT
      LAYER Metal2 ;
        RECT  33.5 0 33.7 0.72 ;
    END
  END in_data[1]
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.190000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.544000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.632400 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  100.7 0 100.9 0.72 ;
    END
  END out_data[0]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.190000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.544000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.632400 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  110.3 0 110.5 0.72 ;
    END
  END out_data[1]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.190000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.544000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.632400 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  119.9 0 120.1 0.72 ;
    END
  END out_data[2]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.190000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.544000 LAYER Metal2 ;
    ANTENNADIFFAREA 0.632400 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  129.5 0 129.7 0.72 ;
    END
  END out_data[3]
  PIN ring_in_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.316000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 1.598000 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
    ANTENNAMAXAREACAR 4.208310 LAYER Metal3 ;
    ANTENNAMAXSIDEAREACAR 21.308800 LAYER Metal3 ;
    ANTENNAMAXCUTCAR 0.199558 LAYER Via3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 42.74 0.72 42.94 ;
    END
  END ring_in_data
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.190000 LAYER Metal2 ;
    ANTENNAPARTIALMETALSIDEAREA 5.544000 LAYER Metal2 ;
    PORT
      LAYER Metal3 ;
        RECT  0 57.86 0.72 58.06 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  13.84 11.12 19.84 85.36 ;
        RECT  113.84 11.12 119.84 85.36 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  63.84 10.71 69.84 85.36 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 153.6 96.48 ;
    LAYER Metal2 ;
     RECT  0 0 153.6 96.48 ;
    LAYER Metal3 ;
     RECT  0 0 153.6 96.48 ;
    LAYER Metal4 ;
     RECT  0 0 153.6 96.48 ;
    LAYER Metal5 ;
     RECT  0 0 153.6 96.48 ;
    LAYER TopMetal1 ;
     RECT  0 0 153.6 96.48 ;
  END
END woad_sfb
END LIBRARY
