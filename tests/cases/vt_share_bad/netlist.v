// Small netlist with too many SLVT cells: three of ten counted cells
module vt_heavy (a, b, y);
 input a;
 input b;
 output y;
 wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

 INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
 NAND2xp5_ASAP7_75t_L u3 (.A(n2), .B(b), .Y(n3));
 NOR2xp33_ASAP7_75t_L u4 (.A(n3), .B(b), .Y(n4));
 BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(n5));
 AND2x2_ASAP7_75t_L u6 (.A(n5), .B(a), .Y(n6));
 OR2x2_ASAP7_75t_L u7 (.A(n6), .B(b), .Y(n7));
 INVx1_ASAP7_75t_SL u8 (.A(n7), .Y(n8));
 BUFx2_ASAP7_75t_SL u9 (.A(n8), .Y(n9));
 AND2x2_ASAP7_75t_SL u10 (.A(n9), .B(a), .Y(y));
 TAPCELL_ASAP7_75t_L tap1 ();
 FILLER_ASAP7_75t_SL fill1 ();
endmodule
