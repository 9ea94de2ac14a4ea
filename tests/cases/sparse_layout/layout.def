VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bulldog_acp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 49140 ) ;
COMPONENTS 3 ;
    - u_first sg13g2_dfrbpq_1 + PLACED ( 20160 15120 ) N ;
    - u_second sg13g2_dfrbpq_1 + PLACED ( 40320 15120 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 60480 15120 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 50400 48640 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 55200 48640 ) N ;
    - ddc_valid + NET ddc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 24570 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 100300 24570 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_first RESET_B ) ( u_second RESET_B ) + USE SIGNAL ;
    - ddc_valid ( PIN ddc_valid ) ( u_first D ) + USE SIGNAL ;
    - first ( u_first Q ) ( u_buffer A ) + USE SIGNAL ;
    - second ( u_buffer X ) ( u_second D ) + USE SIGNAL ;
END NETS
END DESIGN
