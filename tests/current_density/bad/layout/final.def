VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rails ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
COMPONENTS 7 ;
    - inverter_0 sg13g2_inv_1 + PLACED ( 19200 10000 ) N ;
    - flop_0 sg13g2_dfrbp_1 + PLACED ( 24000 10000 ) N ;
    - buffer_0 sg13g2_buf_2 + PLACED ( 43680 10000 ) N ;
    - decap_0 sg13g2_decap_8 + PLACED ( 46080 10000 ) N ;
    - inverter_1 sg13g2_inv_1 + PLACED ( 10080 13780 ) FS ;
    - filler_1 sg13g2_fill_2 + PLACED ( 30240 13780 ) FS ;
    - decap_1 sg13g2_decap_8 + PLACED ( 46080 13780 ) FS ;
END COMPONENTS
PINS 1 ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER Metal2 ( -2000 -500 ) ( 2000 500 ) + FIXED ( 15000 19500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal2 4000 + SHAPE STRIPE ( 15000 8000 ) ( 15000 20000 )
      NEW Metal2 4000 + SHAPE STRIPE ( 45000 8000 ) ( 45000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 15000 10000 ) via1_2_4000_440_1_10_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 45000 10000 ) via1_2_4000_440_1_10_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 15000 17560 ) via1_2_4000_440_1_10_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 45000 17560 ) via1_2_4000_440_1_10_410_410
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5000 10000 ) ( 55000 10000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5000 17560 ) ( 55000 17560 ) ;
END SPECIALNETS
END DESIGN
