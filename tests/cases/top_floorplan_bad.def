VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 730000 189000 ) ;
COMPONENTS 8 ;
    - u_partition0 mcx_partition + FIXED ( 24000 99500 ) N ;
    - u_partition1 mcx_partition + FIXED ( 200000 99500 ) N ;
    - u_partition2 mcx_partition + FIXED ( 383000 99500 ) N ;
    - u_partition3 mcx_partition + FIXED ( 559000 99500 ) N ;
    - u_partition4 mcx_partition + FIXED ( 24000 4000 ) FS ;
    - u_partition5 mcx_partition + FIXED ( 200000 4000 ) FS ;
    - u_partition6 mcx_partition + FIXED ( 376000 4000 ) N ;
    - u_partition7 mcx_partition + FIXED ( 552000 4000 ) FS ;
END COMPONENTS
PINS 3 ;
    - eg_data[0] + NET eg_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -192 -12 ) ( 192 12 )
        + PLACED ( 192 60000 ) N ;
    - in_hdr[0] + NET in_hdr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -192 -20 ) ( 192 20 )
        + PLACED ( 192 80000 ) N ;
    - eg_data[144] + NET eg_data[144] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 70000 188808 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 1800 ) ( 730000 1800 )
      NEW M9 1600 + SHAPE STRIPE ( 1800 0 ) ( 1800 189000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 4800 ) ( 730000 4800 )
      NEW M9 1600 + SHAPE STRIPE ( 4800 0 ) ( 4800 189000 ) ;
END SPECIALNETS
END DESIGN
