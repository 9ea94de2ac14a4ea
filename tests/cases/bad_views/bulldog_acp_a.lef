VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bulldog_acp
  FOREIGN bulldog_acp 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  98 99 98.2 100 ;
    END
  END clk
  PIN ddc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 45 1 45.2 ;
    END
  END ddc_data[0]
  PIN ddc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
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
      LAYER TopMetal2 ;
        RECT  102.8 99 103 100 ;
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
        RECT  20 5 30 95 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 5 50 95 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 200 100 ;
    LAYER Metal2 ;
     RECT  0 0 200 100 ;
    LAYER Metal3 ;
     RECT  0 0 200 100 ;
    LAYER Metal4 ;
     RECT  0 0 200 100 ;
    LAYER Metal5 ;
     RECT  0 0 200 100 ;
    LAYER TopMetal1 ;
     RECT  0 0 200 100 ;
    LAYER TopMetal2 ;
     RECT  0 0 200 100 ;
  END
END bulldog_acp
END LIBRARY
