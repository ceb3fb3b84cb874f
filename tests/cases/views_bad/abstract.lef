VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wue
  FOREIGN wue 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 15 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 14.916 5.016 15 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 4.8 0.084 4.824 ;
    END
  END in_valid
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.496 14.916 5.52 15 ;
    END
  END in_ready
  PIN out_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 9.6 10 9.624 ;
    END
  END out_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 9.84 10 9.864 ;
    END
  END out_data[0]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 10.08 10 10.104 ;
    END
  END out_data[1]
  PIN ack_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 10.56 10 10.584 ;
    END
  END ack_data[0]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 11.04 10 11.064 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0.5 7.2 9.5 8.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1.2 1.5 2.8 13.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 15 ;
    LAYER M2 ;
     RECT  0 0 10 15 ;
    LAYER M3 ;
     RECT  0 0 10 7.5 ;
    LAYER M4 ;
     RECT  0 0 10 15 ;
    LAYER M5 ;
     RECT  0 0 10 15 ;
    LAYER M7 ;
     RECT  0 0 10 15 ;
    LAYER M8 ;
     RECT  0 0 10 15 ;
  END
END wue

END LIBRARY
