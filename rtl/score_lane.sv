// One hypothesis lane: twiddle of theta, rotated pair product and running sum.
// The twiddle's signs are folded into the lane's copy of the pair product, so the products that
// follow take unsigned magnitudes. Each magnitude is split in two, the four parts are registered
// apart, their sum is registered as the rounded-down term, and the term is then accumulated.
module score_lane
  import dmc_pkg::*;
(
  input  logic                              clk,
  input  logic        [PHASE_WIDTH-1:0]     rate,
  input  logic        [FIRE_TIME_WIDTH-1:0] separation,
  input  logic signed [PRODUCT_WIDTH-1:0]   source_real,
  input  logic signed [PRODUCT_WIDTH-1:0]   source_imag,
  input  logic                              imag_flip,
  input  logic                              accumulate,
  input  logic                              restart,
  output logic signed [SCORE_WIDTH-1:0]     score
);

  localparam int MAGNITUDE_WIDTH = TWIDDLE_WIDTH - 1;
  localparam int SPLIT = (MAGNITUDE_WIDTH + 1) / 2;
  localparam int PART_WIDTH = PRODUCT_WIDTH + SPLIT;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + TWIDDLE_WIDTH + 1;
  localparam int TERM_WIDTH = SUM_WIDTH - (TWIDDLE_WIDTH - 1);

  logic                            cosine_flip;
  logic                            sine_flip;
  logic [MAGNITUDE_WIDTH-1:0]      cosine;
  logic [MAGNITUDE_WIDTH-1:0]      sine;
  logic signed [PRODUCT_WIDTH-1:0] operand_real;
  logic signed [PRODUCT_WIDTH-1:0] operand_imag;
  logic signed [SPLIT:0]           cosine_low;
  logic signed [MAGNITUDE_WIDTH-SPLIT:0] cosine_high;
  logic signed [SPLIT:0]           sine_low;
  logic signed [MAGNITUDE_WIDTH-SPLIT:0] sine_high;
  logic signed [PART_WIDTH-1:0]    real_low;
  logic signed [PART_WIDTH-1:0]    real_high;
  logic signed [PART_WIDTH-1:0]    imag_low;
  logic signed [PART_WIDTH-1:0]    imag_high;
  logic signed [SUM_WIDTH-1:0]     sum;
  logic signed [TERM_WIDTH-1:0]    term;

  // Twiddle of theta, ready with the operands
  twiddle_lookup u_lookup (
    .clk(clk),
    .rate(rate),
    .fire_time(separation),
    .cosine_flip(cosine_flip),
    .sine_flip(sine_flip),
    .cosine_magnitude(cosine),
    .sine_magnitude(sine)
  );

  // Each lane keeps its own copy of the pair product, which also keeps the fan-out into the products low.
  always_ff @(posedge clk) begin
    operand_real <= cosine_flip ? -source_real : source_real;
    operand_imag <= (sine_flip ^ imag_flip) ? -source_imag : source_imag;
  end

  // Parts, split at bit SPLIT of each magnitude
  assign cosine_low = {1'b0, cosine[SPLIT-1:0]};
  assign cosine_high = {1'b0, cosine[MAGNITUDE_WIDTH-1:SPLIT]};
  assign sine_low = {1'b0, sine[SPLIT-1:0]};
  assign sine_high = {1'b0, sine[MAGNITUDE_WIDTH-1:SPLIT]};

  always_ff @(posedge clk) begin
    real_low <= operand_real * cosine_low;
    real_high <= operand_real * cosine_high;
    imag_low <= operand_imag * sine_low;
    imag_high <= operand_imag * sine_high;
  end

  // Term, rounded down
  assign sum = SUM_WIDTH'(real_low) + SUM_WIDTH'(imag_low) + ((SUM_WIDTH'(real_high) + SUM_WIDTH'(imag_high)) <<< SPLIT);

  always_ff @(posedge clk) begin
    term <= TERM_WIDTH'(sum >>> (TWIDDLE_WIDTH - 1));
  end

  // Running sum
  always_ff @(posedge clk) begin
    if (accumulate) begin
      score <= restart ? SCORE_WIDTH'(term) : score + SCORE_WIDTH'(term);
    end
  end

endmodule
