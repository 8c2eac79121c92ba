VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN roi_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
COMPONENTS 5 ;
    - g_lane\[0\].u_lane_rx.u_fifo.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) N ;
    - g_lane\[1\].u_lane_rx.u_fifo.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + PLACED ( 10080 260000 ) N ;
    - u_buf_in_halo sg13g2_buf_1 + PLACED ( 700000 100000 ) N ;
    - u_plain_flop sg13g2_dfrbpq_1 + PLACED ( 800000 400000 ) N ;
    - u_scan_flop sg13g2_sdfrbpq_1 + PLACED ( 820000 400000 ) N ;
END COMPONENTS
PINS 4 ;
    - rx_clk0 + NET rx_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 500000 800000 ) S ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 1000000 400000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 600000 800000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 500 )
        + PLACED ( 610000 800000 ) S ;
END PINS
NETS 4 ;
    - rx_clk0 ( PIN rx_clk0 ) ( u_scan_flop CLK ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_plain_flop Q ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan_flop Q ) + USE SIGNAL ;
END NETS
END DESIGN
