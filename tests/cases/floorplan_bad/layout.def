VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN armavir_rte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 100000 ) ;
COMPONENTS 7 ;
    - u_tracker.bank0 fakeregfile_64x64 + FIXED ( 10000 60000 ) W ;
    - u_context fakeram7_64x256 + FIXED ( 80000 20000 ) N ;
    - u_near INVx1_ASAP7_75t_L + PLACED ( 9500 61000 ) N ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 40000 40000 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 44000 40000 ) N ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 48000 40000 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 52000 40000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -40000 ) ( 800 40000 )
        + FIXED ( 60000 50000 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 99958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 99958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51000 99958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52000 99958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53000 99958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 60000 10000 ) ( 60000 90000 ) ;
END SPECIALNETS
NETS 7 ;
    - in_data[0] ( PIN in_data[0] ) ( u_near A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - q0 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - q1 ( f1 QN ) ( f3 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f3 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f2 QN ) + USE SIGNAL ;
END NETS
END DESIGN
