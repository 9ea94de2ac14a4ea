VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_pin_blocked ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14400 11340 ) ;
ROW ROW_0 CoreSite 2400 3780 N DO 20 BY 1 STEP 480 0 ;
TRACKS X 0 DO 31 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 28 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 31 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 28 STEP 420 LAYER Metal2 ;
COMPONENTS 3 ;
    - spare_1_nand2_1 sg13g2_nand2_1 + FIXED ( 4800 3780 ) N ;
    - spare_1_tielo_1 sg13g2_tielo + FIXED ( 7680 3780 ) N ;
    - u_logic.gate sg13g2_inv_1 + PLACED ( 10080 3780 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2400 7560 ) ( 12000 7560 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2400 3780 ) ( 12000 3780 ) ;
END SPECIALNETS
NETS 2 ;
    - spare_1_tielo_1_L_LO ( spare_1_tielo_1 L_LO ) ( spare_1_nand2_1 A ) ( spare_1_nand2_1 B ) + USE SIGNAL
      + ROUTED Metal2 ( 5280 4620 ) ( * 6300 )
      NEW Metal1 ( 5280 5460 ) Via1_YY
      NEW Metal2 ( 5280 4620 ) ( 9120 * )
      NEW Metal2 ( 9120 4620 ) ( * 5040 )
      NEW Metal1 ( 9120 4620 ) Via1_XY ;
    - u_logic.data ( u_logic.gate Y ) + USE SIGNAL
      + ROUTED Metal2 ( 6240 3360 ) ( * 7980 ) ;
END NETS
END DESIGN
