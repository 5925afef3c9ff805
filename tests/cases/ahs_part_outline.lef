VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ahs_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 131.868 BY 88.56 ;
  SYMMETRY X Y ;
END ahs_part

END LIBRARY
