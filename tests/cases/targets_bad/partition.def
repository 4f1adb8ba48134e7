VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcx_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 100 0 ;
ROW ROW_1 asap7sc7p5t 0 79730 N DO 1000 BY 1 STEP 100 0 ;
COMPONENTS 3 ;
    - u_ram fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
    - u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 70000 10000 ) N ;
END COMPONENTS
END DESIGN
