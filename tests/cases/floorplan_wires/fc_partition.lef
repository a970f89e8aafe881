VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fc_partition
  CLASS BLOCK ;
  FOREIGN fc_partition 0 0 ;
  ORIGIN 0 0 ;
  SIZE 120.000 BY 141.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 119.760 70.000 120.000 70.024 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 119.760 80.008 120.000 80.032 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 119.760 90.016 120.000 90.040 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.000 10.000 119.000 10.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.000 10.384 119.000 10.672 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 120.000 141.000 ;
  END
END fc_partition

END LIBRARY
