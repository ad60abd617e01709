# ============================================================================
# gate_none.def
# Registers without any clock gate
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- first DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- second DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1200 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1800 ) N ;
END PINS
NETS 3 ;
- core_clk ( PIN core_clk ) ( first CLK ) ( second CLK ) ;
- data ( first QN ) ( second D ) ;
- scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
