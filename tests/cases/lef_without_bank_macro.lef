# ============================================================================
# lef_without_bank_macro.lef      Abstract with no macro named sched_bank
# ============================================================================
# Test input for the hand-off name check, which must fail on it: the name
# sched_bank stands only inside a longer macro name and as a pin.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sched_bank_ss
  FOREIGN sched_bank_ss 0 0 ;
  CLASS BLOCK ;
  SIZE 10.08 BY 10.08 ;
  PIN sched_bank
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.0 5.0 10.08 5.024 ;
    END
  END sched_bank
  OBS
    LAYER M1 ;
      RECT  0 0 10.08 10.08 ;
  END
END sched_bank_ss

END LIBRARY
