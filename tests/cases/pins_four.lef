# The abstract of pins_four.def
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dte
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.008 19.916 10.032 20 ;
    END
  END core_clk
  PIN dma0_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.008 0.084 10.032 ;
    END
  END dma0_req_valid
  PIN mesh0_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 10.008 20 10.032 ;
    END
  END mesh0_req_valid
  PIN log_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.008 0 10.032 0.084 ;
    END
  END log_valid
  OBS
    LAYER M1 ;
      RECT  0 0 20 20 ;
  END
END dte

END LIBRARY
