# ============================================================================
# tpe_pad.lef : bad case, VDD on the pad layer above M7
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tpe
  FOREIGN tpe 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 12.96 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.328 0.288 5.352 ;
    END
  END core_clk
  PIN in_tkeep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.448 0.288 8.472 ;
    END
  END in_tkeep[0]
  PIN in_tkeep[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.408 0.288 9.432 ;
    END
  END in_tkeep[1]
  PIN ev_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.896 0 10.92 0.288 ;
    END
  END ev_tvalid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  2.688 1.08 3.232 11.88 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Pad ;
        RECT  8.064 1.08 8.608 11.88 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20.16 12.96 ;
    LAYER M4 ;
     RECT  0.5 0 20.16 12.96 ;
    LAYER M7 ;
     RECT  12 0 20.16 12.96 ;
  END
END tpe

END LIBRARY
