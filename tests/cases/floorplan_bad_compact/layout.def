VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN armavir_rte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 168210 130410 ) ;
COMPONENTS 4 ;
    - u_completion.g_bank[0].u_bank.u_regfile.g_words64.u_macro fakeregfile_64x64 + FIXED ( 11310 12160 ) N ;
    - u_completion.g_bank[1].u_bank.u_regfile.g_words64.u_macro fakeregfile_64x64 + FIXED ( 19670 12160 ) FN ;
    - u_lookup.u_context_table.u_macro fakeram7_64x256 + FIXED ( 120800 49450 ) FN ;
    - u_lookup.u_parent_table.u_macro fakeram7_64x28 + FIXED ( 139420 41450 ) FN ;
END COMPONENTS
PINS 2 ;
    - lane0_valid + NET lane0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 168168 96204 ) N ;
    - lane3_data[0] + NET lane3_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 168168 76236 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
