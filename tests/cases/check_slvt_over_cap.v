// Ten standard cells, three of them SLVT (30%), a tap and a macro
module slvt_over_cap (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 TAPCELL_ASAP7_75t_L tap_0 ();
 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
 AND2x2_ASAP7_75t_L u6 (.A(n5), .B(a), .Y(n6));
 OR2x2_ASAP7_75t_L u7 (.A(n6), .B(b), .Y(n7));
 BUFx2_ASAP7_75t_L u8 (.A(n7), .Y(n8));
 DFFHQNx1_ASAP7_75t_L \state_reg[0]  (.CLK(clk), .D(n8), .QN(y));
 TIELOx1_ASAP7_75t_L tie_0 (.L());
 fakeregfile_64x64 ram_0 ();
endmodule
