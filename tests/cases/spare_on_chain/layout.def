# A spare flop stitched in as the first link of chain 0, and a second spare whose scan input is left
# open, so that the floorplan check's spare rules must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bulldog_acp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2154600 1077300 ) ;

COMPONENTS 4 ;
    - spare_0_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 1800000 500000 ) N ;
    - spare_0_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 1810000 500000 ) N ;
    - spare_0_tielo_0 sg13g2_tielo + PLACED ( 1820000 500000 ) N ;
    - u_scan_out_gate.g_chain\[0\].u_gate sg13g2_and2_1 + PLACED ( 1830000 500000 ) N ;
END COMPONENTS

PINS 1 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1077120 1076800 ) N ;
END PINS

NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_0_flop_0 SCD ) ;
    - chain_0_end ( spare_0_flop_0 Q ) ( u_scan_out_gate.g_chain\[0\].u_gate A ) ;
    - spare_0_low_0 ( spare_0_tielo_0 L_LO ) ( spare_0_flop_0 SCE ) ( spare_0_flop_1 SCE ) ;
    - spare_0_open ( spare_0_flop_1 SCD ) ;
END NETS

END DESIGN
