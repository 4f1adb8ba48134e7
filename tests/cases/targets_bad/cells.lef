VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_R

MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 40 BY 40 ;
END fakeram7_64x256

MACRO mcx_partition
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
END mcx_partition

END LIBRARY
