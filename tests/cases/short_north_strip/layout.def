# Revision B of release 2.0 with the north strip rounded to 23 rows (86.94 um), under 7 % of revision A's height.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bulldog_acp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2509920 1168020 ) ;

COMPONENTS 10 ;
    - u_fft.u_delay0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 30240 997920 ) N ;
    - u_fft.u_delay1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 753120 997920 ) N ;
    - u_pfb.u_coef.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1263360 34020 ) FS ;
    - u_pfb.u_hist_i.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 30240 34020 ) FS ;
    - u_pfb.u_hist_q.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 646560 34020 ) FS ;
    - u_reorder.u_mem.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1476000 1016820 ) N ;
    - u_stitch.u_bank0.u_mem.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 710880 578340 ) FS ;
    - u_stitch.u_bank1.u_mem.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1515360 578340 ) FS ;
    - u_stitch.u_bank2.u_mem.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 710880 449820 ) N ;
    - u_stitch.u_bank3.u_mem.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1515360 449820 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1207200 1167520 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2509420 424200 ) N ;
END PINS

END DESIGN
