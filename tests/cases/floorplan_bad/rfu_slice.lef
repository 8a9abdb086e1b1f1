VERSION 5.8 ;
MACRO rfu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 160.056 BY 138.24 ;
END rfu_slice
END LIBRARY
