# ============================================================================
# skew_bad.def
# Clock tree with an unbalanced branch and an early macro
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- cb1 BUFx4_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- cb2 BUFx4_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- cb3 BUFx4_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- cb4 BUFx4_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
- cb5 BUFx4_ASAP7_75t_R + PLACED ( 19440 1080 ) N ;
- cb6 BUFx4_ASAP7_75t_R + PLACED ( 23760 1080 ) N ;
- f1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
- f2 DFFHQNx1_ASAP7_75t_R + PLACED ( 24840 1350 ) FS ;
- div DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
- u_clock_reset.u_half_buffer BUFx4_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
- h1 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1890 ) FS ;
- a1 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1890 ) FS ;
- b1 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1890 ) FS ;
- m1 fakeram_256x64 + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1200 ) N ;
- ca_clk_a + NET ca_clk_a + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1800 ) N ;
- ca_clk_b + NET ca_clk_b + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2400 ) N ;
END PINS
NETS 11 ;
- core_clk ( PIN core_clk ) ( cb1 A ) ( m1 clk ) ;
- c1 ( cb1 Y ) ( f1 CLK ) ( div CLK ) ( cb2 A ) ;
- c2 ( cb2 Y ) ( cb3 A ) ;
- c3 ( cb3 Y ) ( cb4 A ) ;
- c4 ( cb4 Y ) ( cb5 A ) ;
- c5 ( cb5 Y ) ( cb6 A ) ;
- c6 ( cb6 Y ) ( f2 CLK ) ;
- divided ( div QN ) ( div D ) ( u_clock_reset.u_half_buffer A ) ;
- half ( u_clock_reset.u_half_buffer Y ) ( h1 CLK ) ;
- ca_clk_a ( PIN ca_clk_a ) ( a1 CLK ) ;
- ca_clk_b ( PIN ca_clk_b ) ( b1 CLK ) ;
END NETS
END DESIGN
