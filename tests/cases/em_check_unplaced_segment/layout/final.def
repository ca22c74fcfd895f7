VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 1200000 ) ;
VIAS 1 ;
    - via1_2_12000_440_1_29_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 29  ;
END VIAS
COMPONENTS 2 ;
    - u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 873000 ) FW ;
    - IO_BOND_u_pad_vdd_west bondpad_70x70 + FIXED ( 70000 878000 ) FW ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * vdd ) ( IO_BOND_u_pad_vdd_west pad ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 322400 900000 ) ( 400000 900000 )
      NEW Metal1 0 + SHAPE STRIPE ( 328400 900000 ) via1_2_12000_440_1_29_410_410 ;
    - VSS ( * vss ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 322400 903780 ) ( 400000 903780 ) ;
END SPECIALNETS
END DESIGN
