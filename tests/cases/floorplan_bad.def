VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN galibier_wis ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3615360 914760 ) ;
COMPONENTS 10 ;
    - u_tx_fifo.g_bank[0].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 82080 7560 ) N ;
    - u_tx_fifo.g_bank[1].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 804960 7560 ) N ;
    - u_tx_fifo.g_bank[2].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2107680 7560 ) N ;
    - u_tx_fifo.g_bank[3].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2830560 7560 ) N ;
    - u_rx_fifo.g_bank[0].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 82080 770230 ) N ;
    - u_rx_fifo.g_bank[1].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 804960 770230 ) N ;
    - u_rx_fifo.g_bank[2].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2107680 770230 ) N ;
    - u_rx_fifo.g_bank[3].u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2830560 770230 ) N ;
    - u_tx_frame_builder.count_q[0] sg13g2_dfrbpq_1 + PLACED ( 1000000 750000 ) N ;
    - u_tx_frame_builder.count_q[1] sg13g2_sdfrbpq_1 + PLACED ( 1000000 500000 ) N ;
END COMPONENTS
PINS 3 ;
    - pcs_tx_valid + NET pcs_tx_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 457380 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 300000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER TopMetal2 ( -360 -100 ) ( 360 100 ) + FIXED ( 360 310000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 50000 7560 ) ( 50000 907200 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tx_frame_builder.count_q[1] SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
