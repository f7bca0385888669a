module dmc_top (clk, d);
 input clk;
 input d;

 wire n1;
 wire n2;

 BUFx2_ASAP7_75t_R hold1 (.A(d,
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R \u_rsp_capture.pin_data[0]$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(n2));
endmodule
