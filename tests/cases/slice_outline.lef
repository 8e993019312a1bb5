VERSION 5.8 ;
MACRO atu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 151.2 BY 108 ;
END atu_slice
END LIBRARY
