VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN congestion_report_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 3 ;
    - u_completion.g_bank\[0\].u_bank.u_regfile.g_words64.u_macro fakeregfile_64x64 + FIXED ( 5000 5000 ) N ;
    - reg_a SDFHx1_ASAP7_75t_L + PLACED ( 40000 20250 ) N ;
    - gate_a NAND2x1_ASAP7_75t_L + PLACED ( 45000 20250 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( reg_a QN ) ( gate_a A ) ;
END NETS
END DESIGN
