VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lse_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 129.024 BY 99.840 ;
  SYMMETRY X Y ;
  PIN disp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.004 0.000 20.028 0.400 ;
    END
  END disp_valid
  PIN tm_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 59.988 0.400 60.012 ;
    END
  END tm_in_data[0]
  PIN tm_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 128.624 59.988 129.024 60.012 ;
    END
  END tm_out_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 1.000 128.524 1.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 3.700 128.524 3.988 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.500 0.500 128.524 99.340 ;
    LAYER M6 ;
      RECT 0.500 5.000 128.524 99.340 ;
  END
END lse_partition
END LIBRARY
