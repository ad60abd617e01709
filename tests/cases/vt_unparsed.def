# ============================================================================
# vt_unparsed.def
# Cell list with a cell of no threshold flavour
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 3000 ) ;
COMPONENTS 8 ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
- n0 NAND2xp5_ASAP7_75t_SL + PLACED ( 648 1080 ) N ;
- n1 NAND2xp5_ASAP7_75t_SL + PLACED ( 864 1080 ) N ;
- n2 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- n3 INVx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
- n4 INVx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
- n5 BUFx2_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
- n6 AND2x2_ASAP7_75t_X + PLACED ( 1944 1080 ) N ;
END COMPONENTS
END DESIGN
