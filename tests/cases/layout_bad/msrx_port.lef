VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO msrx_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 101.52 BY 110.16 ;
END msrx_port

END LIBRARY
