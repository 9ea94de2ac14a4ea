VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bulldog_acp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 504000 26460 ) ;
COMPONENTS 2 ;
    - spare_1_inv_1 sg13g2_inv_1 + PLACED ( 400080 11340 ) N ;
    - spare_1_tielo_1 sg13g2_tielo + PLACED ( 401520 11340 ) N ;
END COMPONENTS
END DESIGN
