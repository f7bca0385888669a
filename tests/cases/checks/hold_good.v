module dmc_top (clk, pclk, cm_rsp_data, scan_in, scan_out);
 input clk;
 input pclk;
 input [1:0] cm_rsp_data;
 input scan_in;
 output [1:0] scan_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire n11;
 wire n12;
 wire n13;
 wire n14;
 wire n15;
 wire \u_apb_regs.busy ;

 // Slice pins, one of them behind a fanout to another cell
 BUFx2_ASAP7_75t_R hold1 (.A(n1),
    .Y(n2));
 BUFx4_ASAP7_75t_R hold2 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L rebuffer1 (.A(n3),
    .Y(n4));
 INVx1_ASAP7_75t_R _101_ (.A(n14),
    .Y(n5));
 BUFx2_ASAP7_75t_R hold3 (.A(n5),
    .Y(n6));
 dmc_slice u_slice_0 (.clk(clk),
    .in_data({n4,
    1'b0}),
    .in_valid(n6),
    .scan_out(n13));
 AND2x2_ASAP7_75t_R _102_ (.A(n6),
    .B(n1),
    .Y(n15));

 // Scan input of a pclk register and the D input of another
 BUFx2_ASAP7_75t_SL hold4 (.A(scan_in),
    .Y(n7));
 SDFHx1_ASAP7_75t_R \u_apb_regs.busy$_DFFE_PP_  (.CLK(pclk),
    .QN(\u_apb_regs.busy ),
    .D(n9),
    .SE(1'b0),
    .SI(n7));
 BUFx2_ASAP7_75t_R hold5 (.A(n15),
    .Y(n9));

 // Cube-memory inputs, one behind a port pad
 BUFx2_ASAP7_75t_R hold_delay (.A(cm_rsp_data[0]),
    .Y(n10));
 BUFx2_ASAP7_75t_SL hold6 (.A(n10),
    .Y(n11));
 DFFHQNx1_ASAP7_75t_R \u_rsp_capture.pin_data[0]$_DFF_P_  (.CLK(clk),
    .D(n11),
    .QN(n14));

 // A path to a port
 BUFx2_ASAP7_75t_R hold7 (.A(n13),
    .Y(n12));
 BUFx2_ASAP7_75t_R output1 (.A(n12),
    .Y(scan_out[1]));
 assign scan_out[0] = \u_apb_regs.busy ;
endmodule
