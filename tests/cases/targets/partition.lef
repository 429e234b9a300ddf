VERSION 5.8 ;
MACRO fpv_chain
  CLASS BLOCK ;
  SIZE 1297 BY 943 ;
END fpv_chain
END LIBRARY
