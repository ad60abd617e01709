# ============================================================================
# spares_unparsed.def
# Spare group with a component placed at one coordinate
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 3000 ) ;
COMPONENTS 5 ;
- tap0 TAPCELL_ASAP7_75t_L + FIXED ( 540 1080 ) N ;
- spare_0_flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- spare_0_nand NAND2xp5_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- spare_0_nor NOR2xp67_ASAP7_75t_L + PLACED ( 2376 ) N ;
- spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
END COMPONENTS
END DESIGN
