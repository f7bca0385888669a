// Input pin registers and beat count; the cell tag is read with the first beat
module in_stage
  import dmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic [TAG_WIDTH-1:0]        in_cell,
  input  logic [BEAT_WIDTH-1:0]       in_data,
  output logic                        beat_valid,
  output logic                        beat_first,
  output logic                        beat_last,
  output logic [BEAT_INDEX_WIDTH-1:0] beat_index,
  output logic [BEAT_WIDTH-1:0]       beat_data,
  output logic [TAG_WIDTH-1:0]        cell_tag
);

  logic [BEAT_INDEX_WIDTH-1:0] beat_count;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
    beat_first <= in_first;
    cell_tag <= in_cell;
    beat_data <= in_data;
  end

  // Beat count
  assign beat_index = beat_first ? '0 : beat_count;
  assign beat_last = beat_index == BEAT_INDEX_WIDTH'(BEATS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= beat_index + 1'b1;
    end
  end

endmodule
