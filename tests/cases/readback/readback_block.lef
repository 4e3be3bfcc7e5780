VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO readback_block
  FOREIGN readback_block 0 0 ;
  CLASS BLOCK ;
  SIZE 5.76 BY 5.76 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.960 0 0.984 0.084 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.440 0 1.464 0.084 ;
    END
  END data_in
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.920 0 1.944 0.084 ;
    END
  END spare_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.400 0 2.424 0.084 ;
    END
  END data_out
  PIN idle_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.880 0 2.904 0.084 ;
    END
  END idle_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.288 4.800 5.472 5.088 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.288 2.400 5.472 2.688 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 5.76 5.76 ;
    LAYER M2 ;
     RECT  0 0 5.76 5.76 ;
    LAYER M3 ;
     RECT  0 0 5.76 5.76 ;
    LAYER M4 ;
     RECT  0 0 5.76 5.76 ;
    LAYER M5 ;
     RECT  0 0 5.76 5.76 ;
    LAYER M6 ;
     RECT  0 0 5.76 5.76 ;
  END
END readback_block
END LIBRARY
