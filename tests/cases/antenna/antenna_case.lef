VERSION 5.8 ;
MACRO antenna_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 90 BY 25 ;
END antenna_case
END LIBRARY
