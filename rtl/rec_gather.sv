// Record gather: the east node (columns 2, 3) feeds the west node (columns 0, 1), which drives vel_*
module rec_gather (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       slice_valid,
  output logic [7:0]       slice_ready,
  input  logic [7:0][63:0] slice_data,
  output logic             vel_valid,
  input  logic             vel_ready,
  output logic [63:0]      vel_data,
  output logic             cell_done
);

  logic        east_valid;
  logic        east_ready;
  logic [63:0] east_data;
  logic        unused_ready;
  logic        unused_east_last;
  logic        unused_west_last;

  gather_node #(
    .WIDTH(64),
    .FIRST_COLUMN(2)
  ) u_east (
    .clk(clk),
    .rst_n(rst_n),
    .local_valid({slice_valid[7], slice_valid[6], slice_valid[3], slice_valid[2]}),
    .local_ready({slice_ready[7], slice_ready[6], slice_ready[3], slice_ready[2]}),
    .local_last(4'b1111),
    .local_data({slice_data[7], slice_data[6], slice_data[3], slice_data[2]}),
    .up_valid(1'b0),
    .up_ready(unused_ready),
    .up_last(1'b1),
    .up_data('0),
    .out_valid(east_valid),
    .out_ready(east_ready),
    .out_last(unused_east_last),
    .out_data(east_data)
  );

  gather_node #(
    .WIDTH(64),
    .FIRST_COLUMN(0)
  ) u_west (
    .clk(clk),
    .rst_n(rst_n),
    .local_valid({slice_valid[5], slice_valid[4], slice_valid[1], slice_valid[0]}),
    .local_ready({slice_ready[5], slice_ready[4], slice_ready[1], slice_ready[0]}),
    .local_last(4'b1111),
    .local_data({slice_data[5], slice_data[4], slice_data[1], slice_data[0]}),
    .up_valid(east_valid),
    .up_ready(east_ready),
    .up_last(1'b1),
    .up_data(east_data),
    .out_valid(vel_valid),
    .out_ready(vel_ready),
    .out_last(unused_west_last),
    .out_data(vel_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_done <= 1'b0;
    end else begin
      cell_done <= vel_valid & vel_ready;
    end
  end

endmodule
