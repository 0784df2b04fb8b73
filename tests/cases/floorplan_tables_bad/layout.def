VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN armavir_rte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 176796 136890 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3194 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_near INVx1_ASAP7_75t_L + PLACED ( 20000 20250 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
