VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dmc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 135.216 BY 200.88 ;
END dmc_slice

END LIBRARY
