module dmc_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire [4:0] n;

  fakeram_256x128 u_bank_0 ();
  fakeram_256x128 u_bank_1 ();
  fakeram_256x128 u_bank_2 ();
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(d), .QN(n[0]));
  DFFHQNx1_ASAP7_75t_L u_flop_1 (.CLK(clk), .D(n[0]), .QN(n[1]));
  INVx1_ASAP7_75t_R u_inv_0 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_inv_1 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u_inv_2 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R u_inv_3 (.A(n[4]), .Y(q));
endmodule
