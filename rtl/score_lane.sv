// One hypothesis lane: twiddle of theta, rotated pair product and running sum
module score_lane
  import dmc_pkg::*;
(
  input  logic                              clk,
  input  logic        [PHASE_WIDTH-1:0]     rate,
  input  logic        [FIRE_TIME_WIDTH-1:0] separation,
  input  logic signed [PRODUCT_WIDTH-1:0]   product_real,
  input  logic signed [PRODUCT_WIDTH-1:0]   product_imag,
  input  logic                              accumulate,
  input  logic                              restart,
  output logic signed [SCORE_WIDTH-1:0]     score
);

  localparam int SPLIT = TWIDDLE_WIDTH / 2;
  localparam int PART_WIDTH = PRODUCT_WIDTH + SPLIT + 2;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + TWIDDLE_WIDTH + 1;

  logic signed [PRODUCT_WIDTH-1:0] lane_real;
  logic signed [PRODUCT_WIDTH-1:0] lane_imag;
  logic signed [TWIDDLE_WIDTH-1:0] cosine;
  logic signed [TWIDDLE_WIDTH-1:0] sine;
  logic signed [PART_WIDTH-1:0]    low_part;
  logic signed [PART_WIDTH-1:0]    high_part;
  logic signed [SUM_WIDTH-1:0]     sum;
  logic signed [SCORE_WIDTH-1:0]   term;

  // Twiddle of theta, ready with the product
  twiddle_lookup u_lookup (
    .clk(clk),
    .rate(rate),
    .fire_time(separation),
    .cosine(cosine),
    .sine(sine)
  );

  // Each lane keeps its own copy of the pair product, to keep the fan-out into the products low.
  always_ff @(posedge clk) begin
    lane_real <= product_real;
    lane_imag <= product_imag;
  end

  // Products, split at bit SPLIT of the twiddle
  always_ff @(posedge clk) begin
    low_part <= lane_real * $signed({1'b0, cosine[SPLIT-1:0]}) + lane_imag * $signed({1'b0, sine[SPLIT-1:0]});
    high_part <= lane_real * $signed(cosine[TWIDDLE_WIDTH-1:SPLIT]) + lane_imag * $signed(sine[TWIDDLE_WIDTH-1:SPLIT]);
  end

  // Sum and accumulate
  assign sum = SUM_WIDTH'(low_part) + (SUM_WIDTH'(high_part) <<< SPLIT);
  assign term = SCORE_WIDTH'(sum >>> (TWIDDLE_WIDTH - 1));

  always_ff @(posedge clk) begin
    if (accumulate) begin
      score <= restart ? term : score + term;
    end
  end

endmodule
