VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reset_domains ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

COMPONENTS 17 ;
- u_core_reset_sync.sync sg13g2_dfrbpq_1 + PLACED ( 20000 20000 ) N ;
- core_sync_data sg13g2_tiehi + PLACED ( 10000 20000 ) N ;
- core_flop sg13g2_dfrbpq_1 + PLACED ( 60000 20000 ) N ;
- core_flop_data sg13g2_tiehi + PLACED ( 50000 20000 ) N ;
- u_status_source_reset_sync.sync sg13g2_dfrbpq_1 + PLACED ( 20000 60000 ) N ;
- status_sync_data sg13g2_tiehi + PLACED ( 10000 60000 ) N ;
- status_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 30000 60000 ) N ;
- status_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 35000 60000 ) N ;
- status_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 40000 60000 ) N ;
- status_delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 45000 60000 ) N ;
- status_flop sg13g2_dfrbpq_1 + PLACED ( 60000 60000 ) N ;
- status_flop_data sg13g2_tiehi + PLACED ( 50000 70000 ) N ;
- u_bus_reset_sync.sync sg13g2_dfrbpq_1 + PLACED ( 20000 120000 ) N ;
- bus_sync_data sg13g2_tiehi + PLACED ( 10000 120000 ) N ;
- bus_flop sg13g2_dfrbpq_1 + PLACED ( 60000 120000 ) N ;
- bus_flop_data sg13g2_tiehi + PLACED ( 50000 120000 ) N ;
- bus_delay sg13g2_dlygate4sd3_1 + PLACED ( 40000 130000 ) N ;
END COMPONENTS

PINS 3 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 0 ) ( 150 300 )
    + PLACED ( 30000 0 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 0 ) ( 150 300 )
    + PLACED ( 60000 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 0 ) ( 150 300 )
    + PLACED ( 20000 0 ) N ;
END PINS

NETS 17 ;
- clk_core ( PIN clk_core ) ( u_core_reset_sync.sync CLK ) ( core_flop CLK ) ( u_status_source_reset_sync.sync CLK )
  ( status_flop CLK ) + USE CLOCK ;
- hclk ( PIN hclk ) ( u_bus_reset_sync.sync CLK ) ( bus_flop CLK ) + USE CLOCK ;
- rst_n ( PIN rst_n ) ( u_core_reset_sync.sync RESET_B ) ( u_status_source_reset_sync.sync RESET_B )
  ( u_bus_reset_sync.sync RESET_B ) ;
- core_sync_one ( core_sync_data L_HI ) ( u_core_reset_sync.sync D ) ;
- status_sync_one ( status_sync_data L_HI ) ( u_status_source_reset_sync.sync D ) ;
- bus_sync_one ( bus_sync_data L_HI ) ( u_bus_reset_sync.sync D ) ;
- core_rst_n ( u_core_reset_sync.sync Q ) ( core_flop RESET_B ) ;
- status_rst_n ( u_status_source_reset_sync.sync Q ) ( status_delay_1 A ) ;
- status_1 ( status_delay_1 X ) ( status_delay_2 A ) ;
- status_2 ( status_delay_2 X ) ( status_delay_3 A ) ;
- status_3 ( status_delay_3 X ) ( status_delay_4 A ) ;
- status_late ( status_delay_4 X ) ( status_flop RESET_B ) ;
- bus_rst_n ( u_bus_reset_sync.sync Q ) ( bus_delay A ) ;
- bus_late ( bus_delay X ) ( bus_flop RESET_B ) ;
- core_one ( core_flop_data L_HI ) ( core_flop D ) ;
- status_one ( status_flop_data L_HI ) ( status_flop D ) ;
- bus_one ( bus_flop_data L_HI ) ( bus_flop D ) ;
END NETS

END DESIGN
