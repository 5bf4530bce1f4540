# views/clock_pll.lef with the pin FBDIV[5] left out, which check_pll_views.py must reject
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clock_pll
  CLASS BLOCK ;
  FOREIGN clock_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 24.000 ;
  SYMMETRY X Y ;
  PIN REFCLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 1.920 23.520 1.944 24.000 ;
    END
  END REFCLK
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 7.200 30.000 7.224 ;
    END
  END LOCK
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 7.680 30.000 7.704 ;
    END
  END EN
  PIN FBDIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 8.160 30.000 8.184 ;
    END
  END FBDIV[0]
  PIN FBDIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 8.640 30.000 8.664 ;
    END
  END FBDIV[1]
  PIN FBDIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 9.120 30.000 9.144 ;
    END
  END FBDIV[2]
  PIN FBDIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 9.600 30.000 9.624 ;
    END
  END FBDIV[3]
  PIN FBDIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 10.080 30.000 10.104 ;
    END
  END FBDIV[4]
  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 29.520 12.000 30.000 12.024 ;
    END
  END CLKOUT
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.200 1.400 29.800 3.000 ;
        RECT 0.200 7.000 29.800 8.600 ;
        RECT 0.200 12.600 29.800 14.200 ;
        RECT 0.200 18.200 29.800 19.800 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.200 4.200 29.800 5.800 ;
        RECT 0.200 9.800 29.800 11.400 ;
        RECT 0.200 15.400 29.800 17.000 ;
        RECT 0.200 21.000 29.800 22.600 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 29.400 24.000 ;
      RECT 29.400 0.000 30.000 7.080 ;
      RECT 29.400 7.344 30.000 7.560 ;
      RECT 29.400 7.824 30.000 8.040 ;
      RECT 29.400 8.304 30.000 8.520 ;
      RECT 29.400 8.784 30.000 9.000 ;
      RECT 29.400 9.264 30.000 9.480 ;
      RECT 29.400 9.744 30.000 9.960 ;
      RECT 29.400 10.224 30.000 10.440 ;
      RECT 29.400 10.704 30.000 11.880 ;
      RECT 29.400 12.144 30.000 24.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 1.800 24.000 ;
      RECT 1.800 0.000 2.064 23.400 ;
      RECT 2.064 0.000 29.400 24.000 ;
      RECT 29.400 0.000 30.000 6.720 ;
      RECT 29.400 11.064 30.000 11.520 ;
      RECT 29.400 12.504 30.000 24.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 23.400 ;
      RECT 0.000 23.400 1.440 24.000 ;
      RECT 2.424 23.400 30.000 24.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 24.000 ;
  END
END clock_pll

END LIBRARY
