VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fsc_core
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fsc_core 0 0 ;
  SIZE 3245.280 BY 865.620 ;
END fsc_core

END LIBRARY
