# pins_four.lef with log_valid removed and mesh0_req_valid moved 0.192 um north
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
        RECT  19.916 10.2 20 10.224 ;
    END
  END mesh0_req_valid
  OBS
    LAYER M1 ;
      RECT  0 0 20 20 ;
  END
END dte

END LIBRARY
