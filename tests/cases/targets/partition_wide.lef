VERSION 5.8 ;
MACRO fpv_chain
  CLASS BLOCK ;
  SIZE 1337 BY 914 ;
END fpv_chain
END LIBRARY
