VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fsc_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fsc_lane 0 0 ;
  SIZE 3245.280 BY 865.620 ;
END fsc_lane

END LIBRARY
