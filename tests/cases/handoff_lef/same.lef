VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 2000 ;
END UNITS
MACRO ackgen
  CLASS BLOCK ;
  FOREIGN ackgen 0.000 0.000 ;
  SIZE 151.200 BY 108.000 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 99.360 151.200 100.960 ;
      LAYER M9 ;
        RECT 144.160 0.000 145.760 108.000 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 140.960 0.000 142.560 108.000 ;
        RECT 147.360 0.000 148.960 108.000 ;
      LAYER M8 ;
        RECT 0.0 102.56 151.20 104.16 ;
    END
  END VDD
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.0640 0.0 50.0880 0.0840 ;
    END
  END ring_clk
  PIN hdr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 151.116 21.168 151.200 21.192 ;
    END
  END hdr_valid
  PIN dec_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 41.040 0.084 41.064 ;
    END
  END dec_data[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 50.832 107.916 50.856 108.000 ;
    END
  END clk
  OBS
    LAYER M1 ;
     RECT 0 0 151.2 108 ;
    LAYER M2 ;
     RECT 0 0 151.2 108 ;
  END
END ackgen
END LIBRARY
