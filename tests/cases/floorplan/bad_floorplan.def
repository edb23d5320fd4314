VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN woad_sfb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4145 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 982800 FS DO 4145 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_engine.g_tap\[0\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1280000 600000 ) N + HALO 10000 10000 10000 10000 ;
    - u_engine.g_tap\[1\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1280000 100000 ) FS + HALO 10000 10000 10000 10000 ;
    - u_engine.g_tap\[2\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 100000 500000 ) E ;
    - u_ring.shift_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 50000 50000 ) N ;
    - u_ring.stage_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 50000 ) N ;
    - u_engine.result_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 900000 50000 ) N ;
END COMPONENTS
PINS 7 ;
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
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -200000 ) ( 3000 200000 )
        + FIXED ( 1980000 220000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1960000 100000 ) ( 1990000 300000 ) ;
END BLOCKAGES
NETS 5 ;
    - clk ( PIN clk ) ( u_engine.result_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_ring.shift_q\[0\]$_DFF_P_ CLK ) ( u_ring.stage_q\[0\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ring.shift_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - shift ( u_ring.shift_q\[0\]$_DFF_P_ Q ) ( u_engine.result_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - result ( u_engine.result_q\[0\]$_DFF_P_ Q ) ( u_ring.stage_q\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL
      + ROUTED TopMetal2 ( 900000 50000 ) ( 60000 * ) ;
END NETS
END DESIGN
