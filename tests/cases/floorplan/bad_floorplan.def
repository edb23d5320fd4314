VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN woad_sfb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4145 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 982800 FS DO 4145 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 800160 495180 N DO 334 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 800160 498960 FS DO 334 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 560160 774900 N DO 300 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 560160 778680 FS DO 300 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_engine.g_tap\[0\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1280000 600000 ) N + HALO 10000 10000 10000 10000 ;
    - u_engine.g_tap\[1\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1280000 100000 ) FS + HALO 10000 10000 10000 10000 ;
    - u_engine.g_tap\[2\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 500000 ) E ;
    - u_ring.shift_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 50000 50000 ) N ;
    - u_ring.stage_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 50000 ) N ;
    - u_engine.result_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 900000 50000 ) N ;
    - spare_c3r3_flop_0 sg13g2_sdfrbp_1 + FIXED ( 860640 495180 ) N ;
    - spare_c3r3_flop_1 sg13g2_sdfrbp_1 + FIXED ( 878880 495180 ) N ;
    - spare_c3r3_inv_0 sg13g2_inv_1 + FIXED ( 897120 495180 ) N ;
    - spare_c3r3_nand2_0 sg13g2_nand2_1 + FIXED ( 898560 495180 ) N ;
    - spare_c3r3_nor2_0 sg13g2_nor2_1 + FIXED ( 860640 498960 ) FS ;
    - spare_c3r3_or2_0 sg13g2_or2_1 + FIXED ( 862560 498960 ) FS ;
    - spare_c3r3_and2_0 sg13g2_and2_1 + FIXED ( 864960 498960 ) FS ;
    - spare_c3r3_nor2b_0 sg13g2_nor2b_1 + FIXED ( 867360 498960 ) FS ;
    - spare_c3r3_mux2_0 sg13g2_mux2_1 + FIXED ( 869760 498960 ) FS ;
    - spare_c3r3_a21o_0 sg13g2_a21o_1 + FIXED ( 874560 498960 ) FS ;
    - spare_c3r3_buf_0 sg13g2_buf_4 + FIXED ( 877920 498960 ) FS ;
    - spare_c3r3_tielo_0 sg13g2_tielo + FIXED ( 886080 498960 ) FS ;
    - spare_c3r3_tielo_1 sg13g2_tielo + FIXED ( 888000 498960 ) FS ;
    - spare_c3r3_tielo_2 sg13g2_tielo + FIXED ( 889920 498960 ) FS ;
    - spare_c3r3_tiehi_0 sg13g2_tiehi + FIXED ( 891840 498960 ) FS ;
    - spare_c7r1_buf_0 sg13g2_buf_4 + FIXED ( 1960000 400000 ) N ;
    - spare_inv_9 sg13g2_inv_1 + FIXED ( 700000 50000 ) N ;
    - clk_h9_0 sg13g2_buf_16 + FIXED ( 905280 495180 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000000 360 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 30000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1999640 200000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 500000 999000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -200000 ) ( 3000 200000 )
        + FIXED ( 1980000 220000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1960000 100000 ) ( 1990000 300000 ) ;
END BLOCKAGES
NETS 13 ;
    - clk ( PIN clk ) ( u_engine.result_q\[0\]$_DFF_P_ CLK ) ( spare_c3r3_flop_0 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_ring.shift_q\[0\]$_DFF_P_ CLK ) ( u_ring.stage_q\[0\]$_DFF_PN0_ CLK ) ( spare_c3r3_flop_1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ring.shift_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - shift ( u_ring.shift_q\[0\]$_DFF_P_ Q ) ( u_engine.result_q\[0\]$_DFF_P_ SCD ) ( spare_c3r3_nand2_0 A ) + USE SIGNAL ;
    - result ( u_engine.result_q\[0\]$_DFF_P_ Q ) ( u_ring.stage_q\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL
      + ROUTED TopMetal2 ( 900000 50000 ) ( 60000 * ) ;
    - scan_en ( PIN scan_en ) ( spare_c3r3_flop_0 SCE ) + USE SIGNAL ;
    - spare_c3r3_flop_0_scan_q ( spare_c3r3_flop_0 Q ) ( spare_c3r3_flop_0 SCD ) ( u_ring.stage_q\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - spare_c3r3_flop_1_scan_q ( spare_c3r3_flop_1 Q ) ( spare_c3r3_flop_1 SCD ) + USE SIGNAL ;
    - spare_c3r3_tielo_0_net ( spare_c3r3_tielo_0 L_LO ) ( spare_c3r3_flop_0 D ) ( spare_c3r3_flop_1 D ) ( spare_c3r3_nand2_0 B ) ( spare_c3r3_nor2_0 A ) ( spare_c3r3_nor2_0 B ) ( spare_c3r3_and2_0 A ) ( spare_c3r3_and2_0 B ) ( spare_c3r3_or2_0 A ) ( spare_c3r3_or2_0 B ) + USE SIGNAL ;
    - spare_c3r3_tielo_1_net ( spare_c3r3_tielo_1 L_LO ) ( spare_c3r3_nor2b_0 A ) ( spare_c3r3_nor2b_0 B_N ) ( spare_c3r3_mux2_0 A0 ) ( spare_c3r3_mux2_0 A1 ) ( spare_c3r3_mux2_0 S ) ( spare_c3r3_a21o_0 A1 ) ( spare_c3r3_a21o_0 A2 ) ( spare_c3r3_a21o_0 B1 ) + USE SIGNAL ;
    - spare_c3r3_tielo_2_net ( spare_c3r3_tielo_2 L_LO ) ( spare_c3r3_inv_0 A ) ( spare_c3r3_buf_0 A ) + USE SIGNAL ;
    - spare_c3r3_tiehi_0_net ( spare_c3r3_tiehi_0 L_HI ) ( spare_c3r3_flop_0 RESET_B ) ( spare_c3r3_flop_1 RESET_B ) + USE SIGNAL ;
    - spare_load ( spare_c3r3_inv_0 Y ) ( u_engine.result_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
