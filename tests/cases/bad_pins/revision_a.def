VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bulldog_acp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 8 ;
    - ddc_valid + NET ddc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 50000 ) N ;
    - ddc_type[0] + NET ddc_type[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 52000 ) N ;
    - ddc_type[1] + NET ddc_type[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 54000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 199500 50000 ) N ;
    - swp_gate + NET swp_gate + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 180000 500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 95000 99500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 99800 99500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 104600 99500 ) N ;
END PINS
END DESIGN
