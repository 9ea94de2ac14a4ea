# Revision A of release 2.0, outline and the two pins of the revision B layout.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bulldog_acp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2509920 1254960 ) ;

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1207200 1254460 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2509420 424200 ) N ;
END PINS

END DESIGN
