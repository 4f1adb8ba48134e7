VERSION 5.8 ;
MACRO mcx_partition
  CLASS BLOCK ;
  SIZE 171.000 BY 85.500 ;
END mcx_partition
END LIBRARY
