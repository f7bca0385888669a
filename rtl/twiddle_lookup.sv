// Twiddle of a phase rate times a firing time, three register stages
module twiddle_lookup
  import dmc_pkg::*;
(
  input  logic                              clk,
  input  logic        [PHASE_WIDTH-1:0]     rate,
  input  logic        [FIRE_TIME_WIDTH-1:0] fire_time,
  output logic signed [TWIDDLE_WIDTH-1:0]   cosine,
  output logic signed [TWIDDLE_WIDTH-1:0]   sine
);

  // Only bits 25:16 of rate * fire_time + 2**15 are kept as the table index, so the sum is formed
  // modulo 2**26. The low eight bits of the low product meet no other term and are dropped first.
  localparam int SPLIT = 8;
  localparam int SUM_WIDTH = 26 - SPLIT;

  logic signed [PHASE_WIDTH-1:0]   signed_rate;
  logic signed [SPLIT:0]           time_low;
  logic signed [FIRE_TIME_WIDTH-SPLIT:0] time_high;
  logic signed [PHASE_WIDTH+SPLIT:0] low_product;
  logic signed [SUM_WIDTH-1:0]     low_part;
  logic signed [SUM_WIDTH-1:0]     high_part;
  logic        [SUM_WIDTH-1:0]     sum;
  logic        [TABLE_INDEX_WIDTH-1:0] index;
  twiddle_t                        twiddle;

  assign signed_rate = rate;
  assign time_low = {1'b0, fire_time[SPLIT-1:0]};
  assign time_high = {1'b0, fire_time[FIRE_TIME_WIDTH-1:SPLIT]};
  assign low_product = signed_rate * time_low;

  // Partial products
  always_ff @(posedge clk) begin
    low_part <= SUM_WIDTH'(low_product >>> SPLIT);
    high_part <= signed_rate * time_high;
  end

  // Phase and table index
  assign sum = low_part + high_part + SUM_WIDTH'(2 ** (15 - SPLIT));

  always_ff @(posedge clk) begin
    index <= TABLE_INDEX_WIDTH'(sum >> (SUM_WIDTH - TABLE_INDEX_WIDTH));
  end

  // Table
  assign twiddle = twiddle_of(index);

  always_ff @(posedge clk) begin
    cosine <= twiddle.cosine;
    sine <= twiddle.sine;
  end

endmodule
