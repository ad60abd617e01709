# ============================================================================
# gate_bad.def
# Clock gates with a tied test enable, few registers, nesting
# ============================================================================

# clockgate_good and clockgate_half (behind the half_clk source) are sound.
# clockgate_tied has its test enable on a tie cell and gates a CA capture
# register, clockgate_small gates 5 registers and clockgate_inner, and the
# MR macro gate drives a register in place of its macro.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 50 ;
- u_clock_reset.u_half_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_clock_reset.u_half_buffer BUFx4_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_mr_image_a.u_memory.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- u_mr_image_a.stray DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
- u_ca_capture_a.u_sync.first_stage DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- enable_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
- tie TIELOx1_ASAP7_75t_R + PLACED ( 17280 1080 ) N ;
- scan_en_leaf_0 BUFx4_ASAP7_75t_L + PLACED ( 18360 1080 ) N ;
- clockgate_good ICGx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- good_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
- good_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1350 ) FS ;
- good_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
- good_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1350 ) FS ;
- good_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1350 ) FS ;
- good_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 1350 ) FS ;
- good_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 1350 ) FS ;
- good_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 1350 ) FS ;
- clockgate_tied ICGx2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
- tied_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
- tied_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
- tied_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
- tied_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1620 ) N ;
- tied_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1620 ) N ;
- tied_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 1620 ) N ;
- tied_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 1620 ) N ;
- u_ca_capture_a.write_gray_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 1620 ) N ;
- clockgate_small ICGx2_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
- small_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1890 ) FS ;
- small_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1890 ) FS ;
- small_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1890 ) FS ;
- small_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1890 ) FS ;
- small_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1890 ) FS ;
- clockgate_inner ICGx2_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
- inner_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
- inner_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
- inner_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
- inner_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
- inner_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
- inner_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 2160 ) N ;
- inner_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 2160 ) N ;
- inner_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 2160 ) N ;
- clockgate_half ICGx2_ASAP7_75t_L + PLACED ( 1080 2430 ) FS ;
- half_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
- half_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
- half_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2430 ) FS ;
- half_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 2430 ) FS ;
- half_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 2430 ) FS ;
- half_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 2430 ) FS ;
- half_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 23760 2430 ) FS ;
- half_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 2430 ) FS ;
END COMPONENTS
PINS 2 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1200 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1800 ) N ;
END PINS
NETS 13 ;
- core_clk ( PIN core_clk ) ( u_clock_reset.u_half_gate.u_icg CLK ) ( u_mr_image_a.u_memory.u_gate.u_icg CLK )
  ( u_ca_capture_a.u_sync.first_stage CLK ) ( enable_reg CLK ) ( clockgate_good CLK ) ( clockgate_tied CLK )
  ( clockgate_small CLK ) ;
- half_gated ( u_clock_reset.u_half_gate.u_icg GCLK ) ( u_clock_reset.u_half_buffer A ) ;
- half_clk ( u_clock_reset.u_half_buffer Y ) ( clockgate_half CLK ) ;
- enable ( enable_reg QN ) ( u_clock_reset.u_half_gate.u_icg ENA ) ( u_mr_image_a.u_memory.u_gate.u_icg ENA )
  ( clockgate_good ENA ) ( clockgate_tied ENA ) ( clockgate_small ENA ) ( clockgate_inner ENA ) ( clockgate_half ENA ) ;
- low ( tie L ) ( u_clock_reset.u_half_gate.u_icg SE ) ( clockgate_tied SE ) ;
- scan_en ( PIN scan_en ) ( scan_en_leaf_0 A ) ( u_mr_image_a.u_memory.u_gate.u_icg SE ) ( clockgate_small SE )
  ( clockgate_inner SE ) ( clockgate_half SE ) ;
- scan_en_leaf_0_net ( scan_en_leaf_0 Y ) ( clockgate_good SE ) ;
- mr_gated ( u_mr_image_a.u_memory.u_gate.u_icg GCLK ) ( u_mr_image_a.stray CLK ) ;
- good_gated ( clockgate_good GCLK ) ( good_0 CLK ) ( good_1 CLK ) ( good_2 CLK ) ( good_3 CLK ) ( good_4 CLK )
  ( good_5 CLK ) ( good_6 CLK ) ( good_7 CLK ) ;
- tied_gated ( clockgate_tied GCLK ) ( tied_0 CLK ) ( tied_1 CLK ) ( tied_2 CLK ) ( tied_3 CLK ) ( tied_4 CLK )
  ( tied_5 CLK ) ( tied_6 CLK ) ( u_ca_capture_a.write_gray_0 CLK ) ;
- small_gated ( clockgate_small GCLK ) ( small_0 CLK ) ( small_1 CLK ) ( small_2 CLK ) ( small_3 CLK ) ( small_4 CLK )
  ( clockgate_inner CLK ) ;
- inner_gated ( clockgate_inner GCLK ) ( inner_0 CLK ) ( inner_1 CLK ) ( inner_2 CLK ) ( inner_3 CLK ) ( inner_4 CLK )
  ( inner_5 CLK ) ( inner_6 CLK ) ( inner_7 CLK ) ;
- half_gated_registers ( clockgate_half GCLK ) ( half_0 CLK ) ( half_1 CLK ) ( half_2 CLK ) ( half_3 CLK ) ( half_4 CLK )
  ( half_5 CLK ) ( half_6 CLK ) ( half_7 CLK ) ;
END NETS
END DESIGN
