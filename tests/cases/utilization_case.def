VERSION 5.8 ;
DESIGN dragonet_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 5 ;
    - u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10000 10000 ) N ;
    - u_core.state$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 300000 300000 ) N ;
    - _002_ sg13g2_inv_2 + PLACED ( 310000 300000 ) N ;
    - placeresize1 sg13g2_buf_4 + PLACED ( 320000 300000 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 330000 300000 ) N ;
END COMPONENTS
END DESIGN
