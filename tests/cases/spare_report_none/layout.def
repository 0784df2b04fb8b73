VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_report_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 3 ;
    - reg_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - reg_b SDFHx1_ASAP7_75t_L + PLACED ( 40000 30240 ) N ;
    - gate_a NAND2x1_ASAP7_75t_L + PLACED ( 20000 10260 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( reg_a QN ) ( gate_a A ) ;
END NETS
END DESIGN
