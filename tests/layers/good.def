VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 100000 100000 ) N ;
END PINS
NETS 3 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 5000 ) Via2_YX
      NEW Metal3 ( 1000 5000 ) ( 9000 * ) Via3_XY
      NEW Metal5 ( 9000 5000 ) ( * 9000 ) ;
    - clk ( u1 CLK ) ( u2 CLK ) + USE CLOCK
      + ROUTED Metal4 ( 2000 2000 ) ( * 8000 ) ;
END NETS
END DESIGN
