VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ackgen
  FOREIGN ackgen 0 0 ;
  CLASS BLOCK ;
  SIZE 151.2 BY 108.864 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.832 107.916 50.856 108 ;
    END
  END clk
  PIN dec_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.04 0.084 41.064 ;
    END
  END dec_data[0]
  PIN hdr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  151.116 21.168 151.2 21.192 ;
    END
  END hdr_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.064 0 50.088 0.084 ;
    END
  END ring_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  147.36 0 148.96 108 ;
        RECT  140.96 0 142.56 108 ;
      LAYER M8 ;
        RECT  0 102.56 151.2 104.16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  144.16 0 145.76 108 ;
      LAYER M8 ;
        RECT  0 99.36 151.2 100.96 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 151.2 108 ;
  END
END ackgen
END LIBRARY
