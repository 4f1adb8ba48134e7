VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 120000 ) ;
COMPONENTS 3 ;
    - u_partition0 mcx_partition + FIXED ( 24000 60000 ) N ;
    - u_partition1 mcx_partition + FIXED ( 136000 60000 ) N ;
    - u_partition4 mcx_partition + FIXED ( 24000 0 ) FS ;
END COMPONENTS
END DESIGN
