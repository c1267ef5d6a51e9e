VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO itc_bank
  CLASS BLOCK ;
  SIZE 120.0 BY 80.0 ;
  PIN rt_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 60.0 79.808 60.024 80.0 ;
    END
  END rt_clk
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.0 79.808 61.024 80.0 ;
    END
  END busy
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0.0 10.0 120.0 10.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 0.0 20.0 120.0 20.5 ;
    END
  END VSS
END itc_bank
END LIBRARY
