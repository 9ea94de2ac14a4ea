VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bulldog_acp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 200000 ) ;
COMPONENTS 46 ;
    - spare_1_nand2_1 sg13g2_nand2_1 + PLACED ( 20160 18900 ) N ;
    - spare_1_nand2_2 sg13g2_nand2_1 + PLACED ( 22080 18900 ) N ;
    - spare_1_nand2_3 sg13g2_nand2_1 + PLACED ( 24000 18900 ) N ;
    - spare_1_nor2_1 sg13g2_nor2_1 + PLACED ( 25920 18900 ) N ;
    - spare_1_nor2_2 sg13g2_nor2_1 + PLACED ( 27840 18900 ) N ;
    - spare_1_nor2_3 sg13g2_nor2_1 + PLACED ( 29760 18900 ) N ;
    - spare_1_inv_1 sg13g2_inv_1 + PLACED ( 31680 18900 ) N ;
    - spare_1_inv_2 sg13g2_inv_1 + PLACED ( 33120 18900 ) N ;
    - spare_1_inv_3 sg13g2_inv_1 + PLACED ( 34560 18900 ) N ;
    - spare_1_a21oi_1 sg13g2_a21oi_1 + PLACED ( 36000 18900 ) N ;
    - spare_1_o21ai_1 sg13g2_o21ai_1 + PLACED ( 38400 18900 ) N ;
    - spare_1_mux2_1 sg13g2_mux2_1 + PLACED ( 40800 18900 ) N ;
    - spare_1_xor2_1 sg13g2_xor2_1 + PLACED ( 45600 18900 ) N ;
    - spare_1_buf4_1 sg13g2_buf_4 + PLACED ( 49440 18900 ) N ;
    - spare_1_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 53280 18900 ) N ;
    - spare_1_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 70080 18900 ) N ;
    - spare_1_tielo_1 sg13g2_tielo + PLACED ( 86880 18900 ) N ;
    - spare_1_tielo_2 sg13g2_tielo + PLACED ( 88800 18900 ) N ;
    - spare_1_tielo_3 sg13g2_tielo + PLACED ( 90720 18900 ) N ;
    - spare_1_tielo_4 sg13g2_tielo + PLACED ( 92640 18900 ) N ;
    - spare_1_tielo_5 sg13g2_tielo + PLACED ( 94560 18900 ) N ;
    - spare_1_tiehi_1 sg13g2_tiehi + PLACED ( 96480 18900 ) N ;
    - spare_2_nand2_1 sg13g2_nand2_1 + PLACED ( 440160 18900 ) N ;
    - spare_2_nand2_2 sg13g2_nand2_1 + PLACED ( 442080 18900 ) N ;
    - spare_2_nand2_3 sg13g2_nand2_1 + PLACED ( 444000 18900 ) N ;
    - spare_2_nor2_1 sg13g2_nor2_1 + PLACED ( 445920 18900 ) N ;
    - spare_2_nor2_2 sg13g2_nor2_1 + PLACED ( 447840 18900 ) N ;
    - spare_2_nor2_3 sg13g2_nor2_1 + PLACED ( 449760 18900 ) N ;
    - spare_2_inv_1 sg13g2_inv_1 + PLACED ( 451680 18900 ) N ;
    - spare_2_inv_2 sg13g2_inv_1 + PLACED ( 453120 18900 ) N ;
    - spare_2_inv_3 sg13g2_inv_1 + PLACED ( 454560 18900 ) N ;
    - spare_2_a21oi_1 sg13g2_a21oi_1 + PLACED ( 456000 18900 ) N ;
    - spare_2_o21ai_1 sg13g2_o21ai_1 + PLACED ( 458400 18900 ) N ;
    - spare_2_mux2_1 sg13g2_mux2_1 + PLACED ( 460800 18900 ) N ;
    - spare_2_xor2_1 sg13g2_xor2_1 + PLACED ( 465600 18900 ) N ;
    - spare_2_buf4_1 sg13g2_buf_4 + PLACED ( 469440 18900 ) N ;
    - spare_2_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 473280 18900 ) N ;
    - spare_2_flop_2 sg13g2_sdfrbpq_1 + PLACED ( 490080 18900 ) N ;
    - spare_2_tielo_1 sg13g2_tielo + PLACED ( 506880 18900 ) N ;
    - spare_2_tielo_2 sg13g2_tielo + PLACED ( 508800 18900 ) N ;
    - spare_2_tielo_3 sg13g2_tielo + PLACED ( 510720 18900 ) N ;
    - spare_2_tielo_4 sg13g2_tielo + PLACED ( 512640 18900 ) N ;
    - spare_2_tielo_5 sg13g2_tielo + PLACED ( 514560 18900 ) N ;
    - near_cell sg13g2_inv_1 + PLACED ( 120000 30240 ) N ;
    - far_cell sg13g2_nand2_1 + PLACED ( 312960 170100 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 590400 181440 ) N ;
END COMPONENTS
END DESIGN
