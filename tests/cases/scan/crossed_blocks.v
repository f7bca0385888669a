// Ports 0 and 1 run through the two chains of u_block_0 the wrong way round
module scan_top (clk,
    pclk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 output [1:0] data_out;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire clk_leaf;
 wire pclk_leaf;
 wire shift;
 wire block_in_0;
 wire block_in_3;
 wire [4:0] qn;
 wire [4:0] d;
 wire link_1;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clk_leaf));
 BUFx2_ASAP7_75t_R clkbuf_1 (.A(pclk),
    .Y(pclk_leaf));
 BUFx2_ASAP7_75t_R shift_buffer (.A(scan_en),
    .Y(shift));
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(block_in_0));
 INVx1_ASAP7_75t_R input3a (.A(scan_in[3]),
    .Y(link_1));
 INVx1_ASAP7_75t_R input3b (.A(link_1),
    .Y(block_in_3));

 scan_block u_block_0 (.clk(clk_leaf),
    .rst_n(rst_n),
    .scan_en(shift),
    .test_mode(test_mode),
    .data_in({data_in[1],
    qn[0]}),
    .data_out(data_out[0]),
    .scan_in({block_in_0,
    scan_in[1]}),
    .scan_out({scan_out[0],
    scan_out[1]}));
 scan_block u_block_1 (.clk(clk_leaf),
    .rst_n(rst_n),
    .scan_en(shift),
    .test_mode(test_mode),
    .data_in(data_in),
    .data_out(data_out[1]),
    .scan_in({block_in_3,
    scan_in[2]}),
    .scan_out(scan_out[3:2]));

 XOR2x2_ASAP7_75t_R d_0 (.A(data_in[0]),
    .B(qn[1]),
    .Y(d[0]));
 INVx1_ASAP7_75t_R d_1 (.A(qn[0]),
    .Y(d[1]));
 AND2x2_ASAP7_75t_R d_2 (.A(data_in[1]),
    .B(qn[4]),
    .Y(d[2]));
 INVx1_ASAP7_75t_R d_3 (.A(qn[2]),
    .Y(d[3]));
 INVx1_ASAP7_75t_R d_4 (.A(qn[3]),
    .Y(d[4]));

 SDFHx1_ASAP7_75t_R \u_sync.stage[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(d[0]),
    .QN(qn[0]),
    .SE(shift),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_sync.stage[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(d[1]),
    .QN(qn[1]),
    .SE(shift),
    .SI(qn[0]));
 BUFx2_ASAP7_75t_R output4 (.A(qn[1]),
    .Y(scan_out[4]));

 SDFHx1_ASAP7_75t_R \u_regs.word[0]$_DFF_P_  (.CLK(pclk_leaf),
    .D(d[2]),
    .QN(qn[2]),
    .SE(shift),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_regs.word[1]$_DFF_P_  (.CLK(pclk_leaf),
    .D(d[3]),
    .QN(qn[3]),
    .SE(shift),
    .SI(qn[2]));
 SDFHx1_ASAP7_75t_R \u_regs.word[2]$_DFF_P_  (.CLK(pclk_leaf),
    .D(d[4]),
    .QN(qn[4]),
    .SE(shift),
    .SI(qn[3]));
 BUFx2_ASAP7_75t_R output5 (.A(qn[4]),
    .Y(scan_out[5]));
endmodule
