# ============================================================================
# rule_unparsed.def : DEF with a statement that the reader refuses
# ============================================================================
VERSION 5.8 ;
DESIGN rule_unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROWS ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
END DESIGN
