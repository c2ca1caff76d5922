# ============================================================================
# handoff_views_bad.lef : abstract of another outline, with a pin too many
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO handoff_bad
  CLASS BLOCK ;
  SIZE 12 BY 5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
  END din
  PIN dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END dout[0]
  PIN dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END dout[1]
  PIN scan_in
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END handoff_bad

END LIBRARY
