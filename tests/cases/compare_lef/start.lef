VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO qm_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN qm_slice 0 0 ;
  SIZE 266 BY 200.07 ;
  PIN cfg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10.2 0.5 10.224 ;
    END
  END cfg_rdata[3]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 100.2 0 100.224 0.5 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0 0 266 200.07 ;
  END
END qm_slice
END LIBRARY
