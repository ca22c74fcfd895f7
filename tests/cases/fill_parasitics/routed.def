VERSION 5.8 ;
DESIGN fsc_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 0 ;
END NETS
END DESIGN
