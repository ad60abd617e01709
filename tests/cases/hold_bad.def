# ============================================================================
# hold_bad.def
# Hold cells of every cause, empty scan chains
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
- ca1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- c1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- c2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- c3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- c4 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- c5 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
- s1 SDFHx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
- div DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
- u_clock_reset.u_half_buffer BUFx4_ASAP7_75t_R + PLACED ( 19440 1080 ) N ;
- h1 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 1080 ) N ;
- u_idle_predictor.threshold_hold_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 1080 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- hold2 HB1xp67_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
- hold5 BUFx2_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
- hold6 BUFx2_ASAP7_75t_R + PLACED ( 12960 1350 ) FS ;
- c6 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 1080 ) N ;
- g1 AND2x2_ASAP7_75t_R + PLACED ( 15120 1350 ) FS ;
- h2 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1350 ) FS ;
- hold7 BUFx2_ASAP7_75t_R + PLACED ( 19440 1350 ) FS ;
- tap1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- m1 fakeram_256x64 + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 35 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1200 ) N ;
- ca_clk_a + NET ca_clk_a + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1800 ) N ;
- ca_a_word[0] + NET ca_a_word[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2400 ) N ;
- scan_in[0] + NET scan_link_0 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 0 ) N ;
- scan_out[0] + NET scan_link_0 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 60000 ) N ;
- scan_in[1] + NET scan_link_1 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 0 ) N ;
- scan_out[1] + NET scan_link_1 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 60000 ) N ;
- scan_in[2] + NET scan_link_2 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 0 ) N ;
- scan_out[2] + NET scan_link_2 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 60000 ) N ;
- scan_in[3] + NET scan_link_3 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 0 ) N ;
- scan_out[3] + NET scan_link_3 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 60000 ) N ;
- scan_in[4] + NET scan_link_4 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 6000 0 ) N ;
- scan_out[4] + NET scan_link_4 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 6000 60000 ) N ;
- scan_in[5] + NET scan_link_5 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 7000 0 ) N ;
- scan_out[5] + NET scan_link_5 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 7000 60000 ) N ;
- scan_in[6] + NET scan_link_6 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 8000 0 ) N ;
- scan_out[6] + NET scan_link_6 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 8000 60000 ) N ;
- scan_in[7] + NET scan_link_7 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 9000 0 ) N ;
- scan_out[7] + NET scan_link_7 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 9000 60000 ) N ;
- scan_in[8] + NET scan_link_8 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 0 ) N ;
- scan_out[8] + NET scan_link_8 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 60000 ) N ;
- scan_in[9] + NET scan_link_9 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 11000 0 ) N ;
- scan_out[9] + NET scan_link_9 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 11000 60000 ) N ;
- scan_in[10] + NET scan_link_10 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 0 ) N ;
- scan_out[10] + NET scan_link_10 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 60000 ) N ;
- scan_in[11] + NET scan_link_11 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 13000 0 ) N ;
- scan_out[11] + NET scan_link_11 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 13000 60000 ) N ;
- scan_in[12] + NET scan_link_12 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 0 ) N ;
- scan_out[12] + NET scan_link_12 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 60000 ) N ;
- scan_in[13] + NET scan_link_13 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 15000 0 ) N ;
- scan_out[13] + NET scan_link_13 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 15000 60000 ) N ;
- scan_in[14] + NET scan_link_14 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 16000 0 ) N ;
- scan_out[14] + NET scan_link_14 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 16000 60000 ) N ;
- scan_in[15] + NET scan_link_15 + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 17000 0 ) N ;
- scan_out[15] + NET scan_link_15 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 17000 60000 ) N ;
END PINS
NETS 34 ;
- core_clk ( PIN core_clk ) ( c1 CLK ) ( c2 CLK ) ( c3 CLK ) ( c4 CLK ) ( c5 CLK ) ( s1 CLK )
  ( div CLK ) ( m1 clk ) ( u_idle_predictor.threshold_hold_0 CLK ) ( c6 CLK ) ;
- ca_clk_a ( PIN ca_clk_a ) ( ca1 CLK ) ;
- ca_a_word[0] ( PIN ca_a_word[0] ) ( hold1 A ) ;
- ca_delayed ( hold1 Y ) ( hold6 A ) ;
- ca_held ( hold6 Y ) ( ca1 D ) ;
- divided ( div QN ) ( div D ) ( u_clock_reset.u_half_buffer A ) ;
- half ( u_clock_reset.u_half_buffer Y ) ( h1 CLK ) ( h2 CLK ) ;
- crossing ( c1 QN ) ( hold2 A ) ;
- crossing_held ( hold2 Y ) ( h1 D ) ;
- to_macro ( c2 QN ) ( hold3 A ) ;
- to_macro_held ( hold3 Y ) ( m1 addr_in[0] ) ;
- to_shift ( c3 QN ) ( hold4 A ) ;
- to_shift_held ( hold4 Y ) ( s1 SI ) ;
- core_path ( c4 QN ) ( hold5 A ) ;
- core_held ( hold5 Y ) ( c5 D ) ;
- logic_crossing ( c6 QN ) ( hold7 A ) ( g1 B ) ;
- logic_crossing_held ( hold7 Y ) ( g1 A ) ;
- gated ( g1 Y ) ( h2 D ) ;
- scan_link_0 ( PIN scan_in[0] ) ( PIN scan_out[0] ) ;
- scan_link_1 ( PIN scan_in[1] ) ( PIN scan_out[1] ) ;
- scan_link_2 ( PIN scan_in[2] ) ( PIN scan_out[2] ) ;
- scan_link_3 ( PIN scan_in[3] ) ( PIN scan_out[3] ) ;
- scan_link_4 ( PIN scan_in[4] ) ( PIN scan_out[4] ) ;
- scan_link_5 ( PIN scan_in[5] ) ( PIN scan_out[5] ) ;
- scan_link_6 ( PIN scan_in[6] ) ( PIN scan_out[6] ) ;
- scan_link_7 ( PIN scan_in[7] ) ( PIN scan_out[7] ) ;
- scan_link_8 ( PIN scan_in[8] ) ( PIN scan_out[8] ) ;
- scan_link_9 ( PIN scan_in[9] ) ( PIN scan_out[9] ) ;
- scan_link_10 ( PIN scan_in[10] ) ( PIN scan_out[10] ) ;
- scan_link_11 ( PIN scan_in[11] ) ( PIN scan_out[11] ) ;
- scan_link_12 ( PIN scan_in[12] ) ( PIN scan_out[12] ) ;
- scan_link_13 ( PIN scan_in[13] ) ( PIN scan_out[13] ) ;
- scan_link_14 ( PIN scan_in[14] ) ( PIN scan_out[14] ) ;
- scan_link_15 ( PIN scan_in[15] ) ( PIN scan_out[15] ) ;
END NETS
END DESIGN
