// Sample gather: the east node (columns 2, 3) feeds the west node (columns 0, 1), which drives afft_*
module out_gather (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        slice_valid,
  output logic [7:0]        slice_ready,
  input  logic [7:0]        slice_last,
  input  logic [7:0][255:0] slice_data,
  output logic              afft_valid,
  input  logic              afft_ready,
  output logic [255:0]      afft_data,
  output logic              afft_last,
  output logic              cell_done
);

  logic         east_valid;
  logic         east_ready;
  logic         east_last;
  logic [255:0] east_data;
  logic         unused_ready;

  gather_node #(
    .WIDTH(256),
    .FIRST_COLUMN(2)
  ) u_east (
    .clk(clk),
    .rst_n(rst_n),
    .local_valid({slice_valid[7], slice_valid[6], slice_valid[3], slice_valid[2]}),
    .local_ready({slice_ready[7], slice_ready[6], slice_ready[3], slice_ready[2]}),
    .local_last({slice_last[7], slice_last[6], slice_last[3], slice_last[2]}),
    .local_data({slice_data[7], slice_data[6], slice_data[3], slice_data[2]}),
    .up_valid(1'b0),
    .up_ready(unused_ready),
    .up_last(1'b0),
    .up_data('0),
    .out_valid(east_valid),
    .out_ready(east_ready),
    .out_last(east_last),
    .out_data(east_data)
  );

  // The south row gets its beats one register later than the north row, and columns 2 and 3 pass
  // the east node's stage as well, so a cell can reach this node up to two cycles behind its place.
  gather_node #(
    .WIDTH(256),
    .FIRST_COLUMN(0),
    .START_HOLD(2)
  ) u_west (
    .clk(clk),
    .rst_n(rst_n),
    .local_valid({slice_valid[5], slice_valid[4], slice_valid[1], slice_valid[0]}),
    .local_ready({slice_ready[5], slice_ready[4], slice_ready[1], slice_ready[0]}),
    .local_last({slice_last[5], slice_last[4], slice_last[1], slice_last[0]}),
    .local_data({slice_data[5], slice_data[4], slice_data[1], slice_data[0]}),
    .up_valid(east_valid),
    .up_ready(east_ready),
    .up_last(east_last),
    .up_data(east_data),
    .out_valid(afft_valid),
    .out_ready(afft_ready),
    .out_last(afft_last),
    .out_data(afft_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_done <= 1'b0;
    end else begin
      cell_done <= afft_valid & afft_ready & afft_last;
    end
  end

endmodule
