VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dstt_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 190.08 BY 159.84 ;
END dstt_port

END LIBRARY
