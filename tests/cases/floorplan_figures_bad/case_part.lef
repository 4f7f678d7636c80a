VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 40 ;
END case_part

END LIBRARY
