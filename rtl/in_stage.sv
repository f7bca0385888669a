// Input pin registers, beat register and beat count, with the cell tag taken on the first beat
module in_stage
  import dmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        pin_rst_n,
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

  logic                        pin_valid;
  logic                        pin_first;
  logic [TAG_WIDTH-1:0]        pin_cell;
  logic [BEAT_WIDTH-1:0]       pin_data;
  logic [BEAT_INDEX_WIDTH-1:0] beat_count;

  // Pin registers, nothing in front and one reader each
  always_ff @(posedge clk) begin
    pin_valid <= in_valid;
    pin_first <= in_first;
    pin_cell <= in_cell;
    pin_data <= in_data;
  end

  // Beat register. The pin reset is one register behind rst_n, as pin_valid is behind in_valid, so a
  // beat is taken exactly when rst_n was high in its cycle.
  always_ff @(posedge clk) begin
    beat_valid <= pin_valid & pin_rst_n;
    beat_first <= pin_first;
    beat_data <= pin_data;
    if (pin_valid && pin_first) begin
      cell_tag <= pin_cell;
    end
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
