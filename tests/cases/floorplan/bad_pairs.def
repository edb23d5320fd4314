VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN woad_sfb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2918160 1459080 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 6000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1443600 FS DO 6000 BY 1 STEP 480 0 ;
COMPONENTS 21 ;
    - u_input.g_bank\[0\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 1300000 ) N ;
    - u_input.g_bank\[1\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 1063000 ) FS ;
    - u_input.g_bank\[2\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 906000 ) N ;
    - u_input.g_bank\[3\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 669000 ) FS ;
    - u_input.g_bank\[4\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 512000 ) N ;
    - u_input.g_bank\[5\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 30000 275000 ) FS ;
    - u_input.g_bank\[6\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1260000 1300000 ) N ;
    - u_input.g_bank\[7\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1260000 1063000 ) FS ;
    - u_coarse.g_bank\[0\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1260000 906000 ) N ;
    - u_coarse.g_bank\[1\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1260000 669000 ) FS ;
    - u_engine.g_tap\[0\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1260000 432000 ) N ;
    - u_engine.g_tap\[1\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1260000 115000 ) FS ;
    - u_engine.g_tap\[2\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2165000 1300000 ) N ;
    - u_engine.g_tap\[3\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2165000 983000 ) FS ;
    - u_engine.g_tap\[4\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2165000 826000 ) N ;
    - u_engine.g_tap\[5\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2165000 509000 ) FS ;
    - u_engine.total_i_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 2050000 700000 ) N ;
    - u_engine.total_q_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 900000 700000 ) N ;
    - u_output.out_data\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2500000 200000 ) N ;
    - u_output.out_data\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1500000 200000 ) N ;
    - u_output.out_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2500000 300000 ) N ;
END COMPONENTS
END DESIGN
