VERSION 5.8 ;
LAYER M7
  TYPE ROUTING ;
END M7
LAYER V7
  TYPE CUT ;
END V7
LAYER M8
  TYPE ROUTING ;
END M8
END LIBRARY
