# ============================================================================
# margin_monitor.lef : abstract of the timing-margin monitor macro
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# Signal pins sit on M5 at x = 0.012 + n x 0.048 from the macro origin, the
# M5 track offset of the layout. They are on track only in orientation N with
# the origin on the 0.048 um grid, because the 10 um width is not a multiple
# of the M5 pitch.

MACRO margin_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN margin_monitor 0 0 ;
  SIZE 10.000 BY 8.000 ;
  SYMMETRY X Y ;

  # --------------------------------------------------------------------------
  # Inputs, west group
  # --------------------------------------------------------------------------
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.648 0.000 3.672 0.240 ;
    END
  END enable
  PIN trim[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.744 0.000 3.768 0.240 ;
    END
  END trim[7]
  PIN trim[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.840 0.000 3.864 0.240 ;
    END
  END trim[6]
  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.936 0.000 3.960 0.240 ;
    END
  END trim[5]
  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.032 0.000 4.056 0.240 ;
    END
  END trim[4]

  # --------------------------------------------------------------------------
  # Count and strobe, centre group
  # --------------------------------------------------------------------------
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.416 0.000 4.440 0.240 ;
    END
  END code[11]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.512 0.000 4.536 0.240 ;
    END
  END code[10]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.608 0.000 4.632 0.240 ;
    END
  END code[9]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.704 0.000 4.728 0.240 ;
    END
  END code[8]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.800 0.000 4.824 0.240 ;
    END
  END code[7]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.896 0.000 4.920 0.240 ;
    END
  END code[6]
  PIN strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.992 0.000 5.016 0.240 ;
    END
  END strobe
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.088 0.000 5.112 0.240 ;
    END
  END code[5]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.184 0.000 5.208 0.240 ;
    END
  END code[4]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.280 0.000 5.304 0.240 ;
    END
  END code[3]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.376 0.000 5.400 0.240 ;
    END
  END code[2]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.472 0.000 5.496 0.240 ;
    END
  END code[1]
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.568 0.000 5.592 0.240 ;
    END
  END code[0]

  # --------------------------------------------------------------------------
  # Inputs, east group
  # --------------------------------------------------------------------------
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.952 0.000 5.976 0.240 ;
    END
  END trim[3]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.048 0.000 6.072 0.240 ;
    END
  END trim[2]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.144 0.000 6.168 0.240 ;
    END
  END trim[1]
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.240 0.000 6.264 0.240 ;
    END
  END trim[0]

  # --------------------------------------------------------------------------
  # Supply
  # --------------------------------------------------------------------------
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 5.200 10.000 6.800 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 1.200 10.000 2.800 ;
    END
  END VSS

  # --------------------------------------------------------------------------
  # Obstructions
  # --------------------------------------------------------------------------
  # M5 and M6 stay open over the pin row (y below 0.336) so that each pin can
  # be entered on M5 from the south or with a via to M6.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M5 ;
      RECT 0.000 0.336 10.000 8.000 ;
      RECT 0.000 0.000  3.576 0.336 ;
      RECT 4.128 0.000  4.344 0.336 ;
      RECT 5.664 0.000  5.880 0.336 ;
      RECT 6.336 0.000 10.000 0.336 ;
    LAYER M6 ;
      RECT 0.000 0.336 10.000 8.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 10.000 8.000 ;
  END
END margin_monitor

END LIBRARY
