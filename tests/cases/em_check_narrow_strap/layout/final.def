VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 1 ;
    - via4_5_2000_2000_2_2_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 185 50 185  + ROWCOL 2 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 20000 ) ( 200000 20000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 100000 0 ) ( 100000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 100000 20000 ) via4_5_2000_2000_2_2_480_480 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal5 4000 + SHAPE STRIPE ( 0 60000 ) ( 200000 60000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 150000 0 ) ( 150000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 150000 60000 ) via4_5_2000_2000_2_2_480_480 ;
END SPECIALNETS
END DESIGN
