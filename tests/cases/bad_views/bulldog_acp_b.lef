VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bulldog_acp
  FOREIGN bulldog_acp 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 93 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  98 92 98.2 93 ;
    END
  END clk
  PIN ddc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 47 1 47.2 ;
    END
  END ddc_data[0]
  PIN ddc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 50 1 50.2 ;
    END
  END ddc_data[1]
  PIN ddc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 40 1 40.2 ;
    END
  END ddc_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  199 45 200 45.2 ;
    END
  END res_valid
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  102.8 92 103 93 ;
    END
  END scan_in
  PIN swp_overrun
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  160 0 160.2 1 ;
    END
  END swp_overrun
  PIN swp_trigger
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  150.4 0 150.6 1 ;
    END
  END swp_trigger
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 5 30 88 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 5 50 88 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 200 93 ;
    LAYER Metal2 ;
     RECT  0 0 200 93 ;
    LAYER Metal3 ;
     RECT  0 0 200 93 ;
    LAYER Metal4 ;
     RECT  0 0 200 93 ;
    LAYER Metal5 ;
     RECT  0 0 200 93 ;
    LAYER TopMetal1 ;
     RECT  0 0 200 93 ;
  END
END bulldog_acp
END LIBRARY
