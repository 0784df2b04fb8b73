VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_report_keepout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 60000 ) ;
COMPONENTS 18 ;
    - u_lookup.u_context_table.u_macro fakeram7_64x256 + FIXED ( 30000 5000 ) FN ;
    - reg_near SDFHx1_ASAP7_75t_L + PLACED ( 60000 20250 ) N ;
    - reg_far SDFHx1_ASAP7_75t_L + PLACED ( 70000 30240 ) N ;
    - spare_c00_dff SDFHx1_ASAP7_75t_L + FIXED ( 65000 20130 ) N ;
    - spare_c00_buf BUFx4_ASAP7_75t_L + FIXED ( 66350 20130 ) N ;
    - spare_c00_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 66728 20130 ) N ;
    - spare_c00_ao21 AO21x1_ASAP7_75t_L + FIXED ( 67376 20130 ) N ;
    - spare_c00_oa21 OA21x2_ASAP7_75t_L + FIXED ( 67700 20130 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 68078 20130 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 65000 20400 ) FS ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 65500 20400 ) FS ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 65824 20400 ) FS ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 66148 20400 ) FS ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 66472 20400 ) FS ;
    - spare_c00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 66634 20400 ) FS ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 66796 20400 ) FS ;
    - gate_a NAND2x1_ASAP7_75t_L + PLACED ( 20000 10260 ) N ;
    - gate_b NAND2x1_ASAP7_75t_L + PLACED ( 70000 30240 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_c00_hi ( spare_c00_tiehi H ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B ) ;
    - spare_c00_lo ( spare_c00_tielo L ) ( spare_c00_dff D ) ( spare_c00_dff SI ) ( spare_c00_dff SE ) ( spare_c00_buf A )
      ( spare_c00_xor2 A ) ( spare_c00_xor2 B ) ( spare_c00_ao21 A1 ) ( spare_c00_ao21 A2 ) ( spare_c00_ao21 B )
      ( spare_c00_oa21 A1 ) ( spare_c00_oa21 A2 ) ( spare_c00_oa21 B ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B )
      ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ;
    - clk ( PIN clk ) ( reg_near CLK ) ( reg_far CLK ) ( spare_c00_dff CLK ) ;
    - n1 ( reg_near QN ) ( gate_a A ) ;
END NETS
END DESIGN
