# Small partition abstracts for the design figure self-tests
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO accel_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 9.9 39.8 10.1 40 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.9 39.8 5.1 40 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.9 39.8 15.1 40 ;
    END
  END q
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.9 39.8 2.1 40 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.9 39.8 18.1 40 ;
    END
  END scan_out[0]
END accel_lane

MACRO accel_sum
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 14.9 29.8 15.1 30 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.9 29.8 5.1 30 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 24.9 29.8 25.1 30 ;
    END
  END q
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.9 29.8 2.1 30 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 27.9 29.8 28.1 30 ;
    END
  END scan_out[0]
END accel_sum

END LIBRARY
