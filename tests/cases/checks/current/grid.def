# Grid with one Metal5 strap, one Metal4 strap and the via between them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_5_case + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 185 50 185  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -50000 ) ( 2000 50000 )
        + FIXED ( 50000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 30000 20000 ) via4_5_case ;
END SPECIALNETS
END DESIGN
