# Stand-in abstract of the covariance partition for the channel check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cov_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1417.92 BY 997.92 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 0 498.8 0.2 499.2 ;
    END
  END clk_core
  OBS
    LAYER Metal1 ;
      RECT 0 0 1417.92 997.92 ;
    LAYER Metal2 ;
      RECT 0 0 1417.92 997.92 ;
  END
END cov_partition

END LIBRARY
