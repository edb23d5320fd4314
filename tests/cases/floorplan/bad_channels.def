VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN woad_sfb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2800000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 982800 FS DO 5800 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_input.g_bank\[2\].u_ram.g_512.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20000 600000 ) N ;
    - u_input.g_bank\[3\].u_ram.g_512.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20000 300000 ) FS ;
    - u_engine.g_tap\[0\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1000000 820000 ) N ;
    - u_engine.g_tap\[1\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1000000 600000 ) FS ;
    - u_coarse.u_ram.g_512.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1000000 300000 ) FS ;
    - u_engine.g_tap\[2\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1900000 600000 ) N ;
    - u_engine.g_tap\[3\].u_ram.g_256.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1900000 300000 ) FS ;
    - spare_pair0_inv_0 sg13g2_inv_1 + FIXED ( 1300000 770000 ) N ;
    - spare_c5r3_inv_0 sg13g2_inv_1 + FIXED ( 2200000 500000 ) N ;
END COMPONENTS
END DESIGN
