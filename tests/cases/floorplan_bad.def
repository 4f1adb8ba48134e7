VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcx_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1461 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 540 38880 FS DO 1461 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_overlay.u_ram.u_macro fakeram7_64x256 + FIXED ( 20000 1000 ) N ;
    - gen_port\[0\].u_queue.u_ram0.u_macro fakeregfile_64x64 + FIXED ( 1000 10000 ) N ;
    - stage_q SDFHx1_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 10012 39808 ) N ;
    - eg_valid[0] + NET eg_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 2012 39808 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -192 ) ( 16 192 )
        + PLACED ( 30016 192 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 0 ) ( 80000 20000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 540 5000 ) ( 79460 5000 ) ;
END SPECIALNETS
NETS 3 ;
    - bc_valid ( PIN bc_valid ) + USE SIGNAL ;
    - eg_valid[0] ( PIN eg_valid[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
