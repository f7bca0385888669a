module dmc_top (clk, pclk, cm_rsp_data, scan_in);
 input clk;
 input pclk;
 input [0:0] cm_rsp_data;
 input scan_in;

 wire [5:0] capture;
 wire [3:0] chain;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 // Five in front of one capture register
 BUFx2_ASAP7_75t_SL hold10 (.A(cm_rsp_data[0]),
    .Y(capture[1]));
 BUFx2_ASAP7_75t_SL hold11 (.A(capture[1]),
    .Y(capture[2]));
 HB1xp67_ASAP7_75t_R buffer1 (.A(capture[2]),
    .Y(capture[3]));
 BUFx4_ASAP7_75t_SL hold12 (.A(capture[3]),
    .Y(capture[4]));
 BUFx2_ASAP7_75t_R hold13 (.A(capture[4]),
    .Y(capture[5]));
 BUFx2_ASAP7_75t_R hold14 (.A(capture[5]),
    .Y(capture[0]));
 DFFHQNx1_ASAP7_75t_R \u_rsp_capture.pin_data[0]$_DFF_P_  (.CLK(clk),
    .D(capture[0]),
    .QN(n1));

 // Three on a pclk scan chain
 BUFx2_ASAP7_75t_R hold20 (.A(scan_in),
    .Y(chain[0]));
 BUFx2_ASAP7_75t_R hold21 (.A(chain[0]),
    .Y(chain[1]));
 BUFx2_ASAP7_75t_R hold22 (.A(chain[1]),
    .Y(chain[2]));
 SDFHx1_ASAP7_75t_R \u_apb_regs.cube_base[0]$_DFFE_PP_  (.CLK(pclk),
    .QN(n2),
    .D(n1),
    .SE(1'b0),
    .SI(chain[2]));

 // One to a slice through an assign
 BUFx2_ASAP7_75t_R hold30 (.A(n2),
    .Y(n3));
 assign n4 = n3;
 dmc_slice u_slice_3 (.clk(clk),
    .cfg_valid(n4));
endmodule
