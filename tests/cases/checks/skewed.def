VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;

COMPONENTS 13 ;
- u_core_reset_sync.sync sg13g2_dfrbpq_1 + PLACED ( 20000 20000 ) N ;
- sync_data sg13g2_tiehi + PLACED ( 10000 20000 ) N ;
- near_flop sg13g2_dfrbpq_1 + PLACED ( 60000 20000 ) N ;
- near_data sg13g2_tiehi + PLACED ( 50000 20000 ) N ;
- far_flop sg13g2_dfrbpq_1 + PLACED ( 60000 80000 ) N ;
- far_data sg13g2_tiehi + PLACED ( 50000 80000 ) N ;
- clock_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 30000 50000 ) N ;
- clock_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 40000 50000 ) N ;
- reset_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 30000 60000 ) N ;
- reset_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 35000 60000 ) N ;
- reset_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 40000 60000 ) N ;
- reset_delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 45000 60000 ) N ;
- u_grid RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 100000 150000 ) N ;
END COMPONENTS

PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 0 ) ( 150 300 )
    + PLACED ( 30000 0 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 0 ) ( 150 300 )
    + PLACED ( 20000 0 ) N ;
END PINS

NETS 13 ;
- clk_core ( PIN clk_core ) ( u_core_reset_sync.sync CLK ) ( near_flop CLK ) ( clock_delay_1 A ) + USE CLOCK ;
- clock_mid ( clock_delay_1 X ) ( clock_delay_2 A ) + USE CLOCK ;
- clock_late ( clock_delay_2 X ) ( far_flop CLK ) ( u_grid A_CLK ) + USE CLOCK ;
- rst_core_n ( PIN rst_core_n ) ( u_core_reset_sync.sync RESET_B ) ;
- sync_one ( sync_data L_HI ) ( u_core_reset_sync.sync D ) ;
- core_rst_n ( u_core_reset_sync.sync Q ) ( near_flop RESET_B ) ( reset_delay_1 A ) ;
- reset_1 ( reset_delay_1 X ) ( reset_delay_2 A ) ;
- reset_2 ( reset_delay_2 X ) ( reset_delay_3 A ) ;
- reset_3 ( reset_delay_3 X ) ( reset_delay_4 A ) ;
- reset_late ( reset_delay_4 X ) ( far_flop RESET_B ) ;
- near_one ( near_data L_HI ) ( near_flop D ) ;
- far_one ( far_data L_HI ) ( far_flop D ) ;
- address ( near_flop Q ) ( u_grid A_ADDR[0] ) ;
END NETS

END DESIGN
