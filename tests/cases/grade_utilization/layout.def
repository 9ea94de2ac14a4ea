VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bulldog_acp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 504000 26460 ) ;
COMPONENTS 16 ;
    - u_flop0 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - u_flop1 sg13g2_sdfrbpq_1 + PLACED ( 26880 11340 ) N ;
    - u_flop2 sg13g2_sdfrbpq_1 + PLACED ( 43680 11340 ) N ;
    - u_flop3 sg13g2_sdfrbpq_1 + PLACED ( 60480 11340 ) N ;
    - u_flop4 sg13g2_sdfrbpq_1 + PLACED ( 77280 11340 ) N ;
    - u_flop5 sg13g2_sdfrbpq_1 + PLACED ( 94080 11340 ) N ;
    - u_flop6 sg13g2_sdfrbpq_1 + PLACED ( 110880 11340 ) N ;
    - u_flop7 sg13g2_sdfrbpq_1 + PLACED ( 127680 11340 ) N ;
    - u_flop8 sg13g2_sdfrbpq_1 + PLACED ( 144480 11340 ) N ;
    - u_flop9 sg13g2_sdfrbpq_1 + PLACED ( 161280 11340 ) N ;
    - u_flop10 sg13g2_sdfrbpq_1 + PLACED ( 178080 11340 ) N ;
    - u_flop11 sg13g2_sdfrbpq_1 + PLACED ( 194880 11340 ) N ;
    - u_flop12 sg13g2_sdfrbpq_1 + PLACED ( 211680 11340 ) N ;
    - u_flop13 sg13g2_sdfrbpq_1 + PLACED ( 228480 11340 ) N ;
    - u_flop14 sg13g2_sdfrbpq_1 + PLACED ( 245280 11340 ) N ;
    - u_gate sg13g2_nand2_1 + PLACED ( 262080 11340 ) N ;
END COMPONENTS
END DESIGN
