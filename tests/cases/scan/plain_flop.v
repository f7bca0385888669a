// count[2] is a plain flop without scan pins, so chain 1 ends at count[1]
module scan_block (clk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_leaf;
 wire gated_clk;
 wire enable;
 wire shift;
 wire si_0;
 wire hop_1_2;
 wire hop_3_4;
 wire hop_4_5_a;
 wire hop_4_5_b;
 wire [5:0] qn;
 wire [5:0] d;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_leaf));
 AND2x2_ASAP7_75t_R enable_gate (.A(rst_n),
    .B(data_in[1]),
    .Y(enable));
 ICGx2_ASAP7_75t_R \u_core.u_gate.u_cell  (.CLK(clk_leaf),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(test_mode));
 BUFx2_ASAP7_75t_L shift_buffer (.A(scan_en),
    .Y(shift));
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(si_0));

 XOR2x2_ASAP7_75t_R d_0 (.A(data_in[0]),
    .B(qn[5]),
    .Y(d[0]));
 INVx1_ASAP7_75t_R d_1 (.A(qn[0]),
    .Y(d[1]));
 NAND2x1_ASAP7_75t_SL d_2 (.A(qn[1]),
    .B(qn[0]),
    .Y(d[2]));
 XNOR2x2_ASAP7_75t_R d_3 (.A(qn[2]),
    .B(data_in[1]),
    .Y(d[3]));
 OR2x2_ASAP7_75t_L d_4 (.A(qn[3]),
    .B(1'b0),
    .Y(d[4]));
 INVx1_ASAP7_75t_L d_5 (.A(qn[4]),
    .Y(d[5]));
 AND2x2_ASAP7_75t_R out_gate (.A(qn[2]),
    .B(qn[5]),
    .Y(data_out));

 SDFHx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(d[0]),
    .QN(qn[0]),
    .SE(shift),
    .SI(si_0));
 SDFHx1_ASAP7_75t_SL \u_core.state[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(d[1]),
    .QN(qn[1]),
    .SE(shift),
    .SI(qn[0]));
 BUFx2_ASAP7_75t_R hold1 (.A(qn[1]),
    .Y(hop_1_2));
 SDFHx2_ASAP7_75t_L \u_core.state[2]$_DFF_P_  (.CLK(clk_leaf),
    .D(d[2]),
    .QN(qn[2]),
    .SE(shift),
    .SI(hop_1_2));
 BUFx2_ASAP7_75t_R output0 (.A(qn[2]),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R \u_core.count[0]$_DFFE_PP_  (.CLK(clk_leaf),
    .D(d[3]),
    .QN(qn[3]),
    .SE(shift),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R rebuffer1 (.A(qn[3]),
    .Y(hop_3_4));
 SDFHx1_ASAP7_75t_R \u_core.count[1]$_DFFE_PP_  (.CLK(gated_clk),
    .D(d[4]),
    .QN(qn[4]),
    .SE(shift),
    .SI(hop_3_4));
 INVx1_ASAP7_75t_SL rebuffer2 (.A(qn[4]),
    .Y(hop_4_5_a));
 INVx2_ASAP7_75t_R rebuffer3 (.A(hop_4_5_a),
    .Y(hop_4_5_b));
 DFFHQNx1_ASAP7_75t_R \u_core.count[2]$_DFFE_PP_  (.CLK(gated_clk),
    .D(d[5]),
    .QN(qn[5]));
 BUFx2_ASAP7_75t_R output1 (.A(qn[5]),
    .Y(scan_out[1]));
endmodule
