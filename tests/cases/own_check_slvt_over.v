// Netlist over the super-low Vt limit

module own_check_slvt_over (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_inv_1 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u_buf_1 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L u_inv_2 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_R u_inv_3 (.A(n4), .Y(n5));
 BUFx2_ASAP7_75t_R u_buf_2 (.A(n5), .Y(n6));
 AND2x2_ASAP7_75t_R u_and (.A(n6), .B(a), .Y(n7));
 OR2x2_ASAP7_75t_L u_or (.A(n7), .B(b), .Y(n8));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n8), .QN(n9));
 INVx1_ASAP7_75t_R u_inv_4 (.A(n9), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap_1 ();
 TAPCELL_ASAP7_75t_R u_tap_2 ();
 FILLER_ASAP7_75t_R u_fill ();
endmodule
