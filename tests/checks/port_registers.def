VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_registers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

COMPONENTS 10 ;
- u_core_reset_sync.sync sg13g2_dfrbpq_1 + PLACED ( 20000 20000 ) N ;
- sync_data sg13g2_tiehi + PLACED ( 10000 20000 ) N ;
- ready_flop sg13g2_dfrbpq_1 + PLACED ( 60000 20000 ) N ;
- inner_flop sg13g2_dfrbpq_1 + PLACED ( 100000 20000 ) N ;
- valid_flop sg13g2_dfrbpq_1 + PLACED ( 60000 80000 ) N ;
- valid_data sg13g2_tiehi + PLACED ( 50000 80000 ) N ;
- clock_buffer_1 sg13g2_buf_1 + PLACED ( 30000 50000 ) N ;
- clock_buffer_2 sg13g2_buf_1 + PLACED ( 40000 50000 ) N ;
- valid_buffer sg13g2_buf_4 + PLACED ( 80000 120000 ) N ;
- inner_load sg13g2_buf_1 + PLACED ( 120000 20000 ) N ;
END COMPONENTS

PINS 4 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 0 ) ( 150 300 )
    + PLACED ( 30000 0 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 0 ) ( 150 300 )
    + PLACED ( 20000 0 ) N ;
- dec_ready + NET dec_ready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 0 ) ( 150 300 )
    + PLACED ( 60000 0 ) N ;
- dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -150 0 ) ( 150 300 )
    + PLACED ( 80000 200000 ) N ;
END PINS

NETS 12 ;
- clk_core ( PIN clk_core ) ( u_core_reset_sync.sync CLK ) ( ready_flop CLK ) ( inner_flop CLK ) ( clock_buffer_1 A ) + USE CLOCK ;
- clock_mid ( clock_buffer_1 X ) ( clock_buffer_2 A ) + USE CLOCK ;
- clock_late ( clock_buffer_2 X ) ( valid_flop CLK ) + USE CLOCK ;
- rst_core_n ( PIN rst_core_n ) ( u_core_reset_sync.sync RESET_B ) ;
- sync_one ( sync_data L_HI ) ( u_core_reset_sync.sync D ) ;
- core_rst_n ( u_core_reset_sync.sync Q ) ( ready_flop RESET_B ) ( inner_flop RESET_B ) ( valid_flop RESET_B ) ;
- dec_ready ( PIN dec_ready ) ( ready_flop D ) ;
- ready_q ( ready_flop Q ) ( inner_flop D ) ;
- inner_q ( inner_flop Q ) ( inner_load A ) ;
- valid_one ( valid_data L_HI ) ( valid_flop D ) ;
- valid_q ( valid_flop Q ) ( valid_buffer A ) ;
- dec_valid ( valid_buffer X ) ( PIN dec_valid ) ;
END NETS

END DESIGN
