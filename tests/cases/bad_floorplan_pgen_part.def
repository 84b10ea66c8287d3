# -----------------------------------------------------------------------------
# bad_floorplan_pgen_part.def : partition floorplan that breaks the targets
# -----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pgen_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 880000 1380960 ) ;

ROW core_row_0 CoreSite 2400 2520 N DO 1823 BY 1 STEP 480 0 ;
ROW core_row_1 CoreSite 2400 6300 FS DO 1823 BY 1 STEP 480 0 ;

COMPONENTS 6 ;
- u_vbank.u_vram_e0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2400 1000000 ) N ;
- u_vbank.u_vram_e1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2400 800000 ) N ;
- u_vbank.u_vram_o0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2400 600000 ) N ;
- u_vbank.u_vram_o1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2400 400000 ) N ;
- u_cmp.count_q_reg sg13g2_sdfrbpq_1 + PLACED ( 100320 2520 ) N ;
- u_vfifo.head_q_reg sg13g2_sdfrbpq_1 + PLACED ( 200160 2520 ) N ;
END COMPONENTS

PINS 6 ;
- vclk + NET vclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 -720 ) ( 100 0 ) + PLACED ( 400080 1380960 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 -720 ) ( 100 0 ) + PLACED ( 410160 1380960 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 -720 ) ( 100 0 ) + PLACED ( 420240 1380960 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 -720 ) ( 100 0 ) + PLACED ( 430080 1380960 ) N ;
- fmt_drive_level[0] + NET fmt_drive_level[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 -720 ) ( 100 0 ) + PLACED ( 440160 1380960 ) N ;
- cmp_high[0] + NET cmp_high[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 450240 0 ) N ;
END PINS

NETS 6 ;
- vclk ( PIN vclk ) ( u_cmp.count_q_reg CLK ) ;
- hclk ( PIN hclk ) ( u_vfifo.head_q_reg CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_cmp.count_q_reg SCD ) ;
- chain_link ( u_cmp.count_q_reg Q ) ( u_vfifo.head_q_reg SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_vfifo.head_q_reg Q ) ( u_cmp.count_q_reg D ) ;
- cmp_high[0] ( PIN cmp_high[0] ) ( u_vfifo.head_q_reg D ) ;
END NETS

END DESIGN
