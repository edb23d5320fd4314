VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN woad_sfb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 50400 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 168 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_input._0101_ sg13g2_nand2_1 + PLACED ( 10080 11340 ) N ;
    - u_scheduler._0202_ sg13g2_inv_1 + PLACED ( 20160 11340 ) N ;
    - u_idft._0303_ sg13g2_xor2_1 + PLACED ( 30240 11340 ) N ;
    - u_engine._0404_ sg13g2_nand2_1 + PLACED ( 40320 15120 ) FS ;
    - u_engine.g_tap\[0\].coefficient_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 50400 15120 ) FS ;
    - u_coarse._0505_ sg13g2_inv_1 + PLACED ( 60480 11340 ) N ;
    - clk_h0_0 sg13g2_buf_8 + PLACED ( 70560 11340 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 80640 11340 ) N ;
END COMPONENTS
NETS 2 ;
    - u_engine._0001_ ( u_engine._0404_ Y ) ( u_engine.g_tap\[0\].coefficient_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clk_h0_0 A ) + USE CLOCK ;
END NETS
END DESIGN
