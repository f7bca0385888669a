// Bank read mux and the eight complex multipliers that remove the ramp from every sample.
// Read data is registered straight from the banks, then muxed into lanes while the twiddle of the
// beat's transmitter is loaded. Each real product is formed as two parts, split at the middle bit of
// the twiddle, the next stage adds the four parts of each output and rounds, and the last one saturates.
// The whole pipeline moves only when out_stage can take a beat, by its clock gate.
module rotator
  import dmc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // Bank reads
  input  logic                              read_valid,
  input  logic [BEAT_INDEX_WIDTH-1:0]       read_beat,
  input  logic [1:0]                        read_bank,
  input  logic [WORD_WIDTH-1:0]             bank_data [BANKS],
  input  logic                              advance,

  // Twiddles
  input  logic signed [TWIDDLE_WIDTH-1:0]   twiddle_cosine,
  input  logic signed [TWIDDLE_WIDTH-1:0]   twiddle_sine,
  output logic                              twiddle_pop,

  // Rotated beats
  output logic                              rotate_valid,
  output logic                              rotate_last,
  output logic [BEAT_WIDTH-1:0]             rotate_data
);

  localparam int HALF = SAMPLE_WIDTH / 2;
  localparam int SPLIT = TWIDDLE_WIDTH / 2;
  localparam int PART_WIDTH = HALF + SPLIT + 1;
  localparam int SUM_WIDTH = HALF + TWIDDLE_WIDTH + 3;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - TWIDDLE_WIDTH + 1;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(2 ** (TWIDDLE_WIDTH - 2));

  logic                            gated_clk;
  logic                            held_valid;
  logic [BEAT_INDEX_WIDTH-1:0]     held_beat;
  logic [1:0]                      held_bank;
  logic [WORD_WIDTH-1:0]           held_data [BANKS];
  logic                            mix_valid;
  logic                            mix_last;
  logic                            product_valid;
  logic                            product_last;
  logic                            sum_valid;
  logic                            sum_last;
  logic [BEAT_WIDTH-1:0]           beat;

  dmc_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(advance & (read_valid | held_valid | mix_valid | product_valid | sum_valid | rotate_valid)),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Read data
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= read_valid;
    end
    held_beat <= read_beat;
    held_bank <= read_bank;
    held_data <= bank_data;
  end

  // Bank mux, word 2b in held_bank and word 2b + 1 in the next bank
  always_comb begin
    case (held_bank)
      2'd0: beat = {held_data[1], held_data[0]};
      2'd1: beat = {held_data[2], held_data[1]};
      default: beat = {held_data[0], held_data[2]};
    endcase
  end

  // Twiddle of the beat's transmitter, taken on its first beat
  assign twiddle_pop = advance & held_valid & (held_beat % BEAT_INDEX_WIDTH'(BEATS_PER_TRANSMITTER) == '0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      rotate_valid <= 1'b0;
    end else begin
      mix_valid <= held_valid;
      product_valid <= mix_valid;
      sum_valid <= product_valid;
      rotate_valid <= sum_valid;
    end
    mix_last <= held_beat == BEAT_INDEX_WIDTH'(BEATS - 1);
    product_last <= mix_last;
    sum_last <= product_last;
    rotate_last <= sum_last;
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [TWIDDLE_WIDTH-1:0] cosine;
    logic signed [TWIDDLE_WIDTH-1:0] sine;
    logic signed [SPLIT:0]        cosine_low;
    logic signed [TWIDDLE_WIDTH-SPLIT-1:0] cosine_high;
    logic signed [SPLIT:0]        sine_low;
    logic signed [TWIDDLE_WIDTH-SPLIT-1:0] sine_high;
    logic signed [HALF-1:0]       mix_real;
    logic signed [HALF-1:0]       mix_imag;

    // Parts, named by sample half and twiddle part
    logic signed [PART_WIDTH-1:0] real_cosine_low;
    logic signed [PART_WIDTH-1:0] real_cosine_high;
    logic signed [PART_WIDTH-1:0] real_sine_low;
    logic signed [PART_WIDTH-1:0] real_sine_high;
    logic signed [PART_WIDTH-1:0] imag_cosine_low;
    logic signed [PART_WIDTH-1:0] imag_cosine_high;
    logic signed [PART_WIDTH-1:0] imag_sine_low;
    logic signed [PART_WIDTH-1:0] imag_sine_high;
    logic signed [SUM_WIDTH-1:0]  full_real;
    logic signed [SUM_WIDTH-1:0]  full_imag;
    logic signed [ROUNDED_WIDTH-1:0] rounded_real;
    logic signed [ROUNDED_WIDTH-1:0] rounded_imag;

    // Lane samples, and a copy of the twiddle for each lane to keep the fan-out of its recoding low
    always_ff @(posedge gated_clk) begin
      mix_real <= beat[lane*SAMPLE_WIDTH+:HALF];
      mix_imag <= beat[lane*SAMPLE_WIDTH+HALF+:HALF];
      if (twiddle_pop) begin
        cosine <= twiddle_cosine;
        sine <= twiddle_sine;
      end
    end

    assign cosine_low = {1'b0, cosine[SPLIT-1:0]};
    assign cosine_high = cosine[TWIDDLE_WIDTH-1:SPLIT];
    assign sine_low = {1'b0, sine[SPLIT-1:0]};
    assign sine_high = sine[TWIDDLE_WIDTH-1:SPLIT];

    // Parts
    always_ff @(posedge gated_clk) begin
      real_cosine_low <= mix_real * cosine_low;
      real_cosine_high <= mix_real * cosine_high;
      real_sine_low <= mix_real * sine_low;
      real_sine_high <= mix_real * sine_high;
      imag_cosine_low <= mix_imag * cosine_low;
      imag_cosine_high <= mix_imag * cosine_high;
      imag_sine_low <= mix_imag * sine_low;
      imag_sine_high <= mix_imag * sine_high;
    end

    // Sums and rounding
    assign full_real = SUM_WIDTH'(real_cosine_low) + SUM_WIDTH'(imag_sine_low)
                     + ((SUM_WIDTH'(real_cosine_high) + SUM_WIDTH'(imag_sine_high)) <<< SPLIT) + ROUNDING;
    assign full_imag = SUM_WIDTH'(imag_cosine_low) - SUM_WIDTH'(real_sine_low)
                     + ((SUM_WIDTH'(imag_cosine_high) - SUM_WIDTH'(real_sine_high)) <<< SPLIT) + ROUNDING;

    always_ff @(posedge gated_clk) begin
      rounded_real <= ROUNDED_WIDTH'(full_real >>> (TWIDDLE_WIDTH - 1));
      rounded_imag <= ROUNDED_WIDTH'(full_imag >>> (TWIDDLE_WIDTH - 1));
    end

    // Saturation
    always_ff @(posedge gated_clk) begin
      rotate_data[lane*SAMPLE_WIDTH+:HALF] <= saturate(rounded_real);
      rotate_data[lane*SAMPLE_WIDTH+HALF+:HALF] <= saturate(rounded_imag);
    end
  end

  function automatic logic [HALF-1:0] saturate(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > ROUNDED_WIDTH'(2 ** (HALF - 1) - 1)) begin
      return HALF'(2 ** (HALF - 1) - 1);
    end
    if (value < -ROUNDED_WIDTH'(2 ** (HALF - 1))) begin
      return HALF'(2 ** (HALF - 1));
    end
    return value[HALF-1:0];
  endfunction

endmodule
