VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN armavir_rte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 189702 146880 ) ;
COMPONENTS 2 ;
    - u_completion.g_bank[0].u_bank.u_regfile.g_words128.u_macro fakeregfile_128x64 + FIXED ( 4160 12160 ) N ;
    - u_tracker.g_bank[0].u_regfile.u_macro fakeregfile_64x64 + FIXED ( 10000 116720 ) N ;
END COMPONENTS
PINS 4 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 73548 ) N ;
    - lane0_valid + NET lane0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 176754 89100 ) N ;
    - ack3_valid + NET ack3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 141564 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 83340 146838 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
