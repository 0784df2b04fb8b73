VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_report_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 40000 ) ;
COMPONENTS 17 ;
    - reg_near SDFHx1_ASAP7_75t_L + PLACED ( 8000 10260 ) N ;
    - reg_far SDFHx1_ASAP7_75t_L + PLACED ( 80000 30240 ) N ;
    - spare_c00_dff SDFHx1_ASAP7_75t_L + FIXED ( 5000 5130 ) N ;
    - spare_c00_buf BUFx4_ASAP7_75t_L + FIXED ( 6350 5130 ) N ;
    - spare_c00_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 6728 5130 ) N ;
    - spare_c00_ao21 AO21x1_ASAP7_75t_L + FIXED ( 7376 5130 ) N ;
    - spare_c00_oa21 OA21x2_ASAP7_75t_L + FIXED ( 7700 5130 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 8078 5130 ) N ;
    - spare_c00_nand2_0 NAND2x2_ASAP7_75t_L + FIXED ( 5000 5400 ) FS ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 5500 5400 ) FS ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 5824 5400 ) FS ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 6148 5400 ) FS ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 6472 5400 ) FS ;
    - spare_c00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 6634 5400 ) FS ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 6796 5400 ) FS ;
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
