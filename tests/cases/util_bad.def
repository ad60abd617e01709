# ============================================================================
# util_bad.def
# Two rows filled past the starting utilization
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 3000 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
- tap1 TAPCELL_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
- f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
- f1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 648 1350 ) FS ;
- b0 BUFx4_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
END COMPONENTS
END DESIGN
