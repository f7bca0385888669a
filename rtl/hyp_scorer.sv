// Eight hypothesis lanes that score every pair product as it leaves pair_tap.
// Each lane turns its phase per slot and the pair's separation into theta and its twiddle while the
// pair multiplier runs, then rotates the product back and adds it to the lane's sum.
// On the second pass of a cell the product comes in as (pi, -pr), which makes the same lanes form
// the imaginary sums. The phases per slot are loaded in two steps after the first beat, which is
// still ahead of the earliest pair.
module hyp_scorer
  import dmc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // Cell start and parameters
  input  logic                              beat_valid,
  input  logic                              beat_first,
  input  logic [DOPPLER_WIDTH-1:0]          doppler,
  input  logic [PHASE_WIDTH-1:0]            hyp_base,
  input  logic [PHASE_WIDTH-1:0]            hyp_step,
  input  logic [PHASE_WIDTH-1:0]            dop_scale,

  // Pairs from pair_tap
  input  logic                              pick_valid,
  input  logic                              pick_first,
  input  logic                              pick_last,
  input  logic                              pick_imag,
  input  logic [1:0]                        pick_slot,
  input  logic [FIRE_TIME_WIDTH-1:0]        pick_separation [HYPOTHESES],
  input  logic signed [PRODUCT_WIDTH-1:0]   product_real,
  input  logic signed [PRODUCT_WIDTH-1:0]   product_imag,

  // Sums
  output logic [PHASE_WIDTH-1:0]            rate [HYPOTHESES],
  output logic signed [SCORE_WIDTH-1:0]     score [HYPOTHESES],
  output logic                              real_done,
  output logic                              imag_done,
  output logic [1:0]                        done_slot
);

  localparam int DEPTH = 6;
  localparam int SOURCE_STAGE = 3;
  localparam int DOPPLER_SPLIT = 3;

  logic                            gated_clk;
  logic                            cell_start;
  logic                            offset_load;
  logic                            rate_load;
  logic [PHASE_WIDTH-1:0]          doppler_low_phase;
  logic [PHASE_WIDTH-1:0]          doppler_high_phase;
  logic [PHASE_WIDTH-1:0]          doppler_phase;
  logic [DEPTH:1]                  stage_valid;
  logic [DEPTH:1]                  stage_first;
  logic [DEPTH:1]                  stage_last;
  logic [DEPTH:1]                  stage_imag;
  logic [1:0]                      stage_slot [DEPTH:1];
  logic signed [PRODUCT_WIDTH-1:0] source_real;
  logic signed [PRODUCT_WIDTH-1:0] source_imag;

  assign cell_start = beat_valid & beat_first;

  dmc_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cell_start | offset_load | rate_load | pick_valid | (|stage_valid)),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Hypothesis phases of the cell, offsets first and the Doppler phase a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_load <= 1'b0;
      rate_load <= 1'b0;
    end else begin
      offset_load <= cell_start;
      rate_load <= offset_load;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cell_start) begin
      doppler_low_phase <= PHASE_WIDTH'(doppler[DOPPLER_SPLIT-1:0] * dop_scale);
      doppler_high_phase <= PHASE_WIDTH'(doppler[DOPPLER_WIDTH-1:DOPPLER_SPLIT] * dop_scale);
    end
    if (offset_load) begin
      doppler_phase <= doppler_low_phase + (doppler_high_phase << DOPPLER_SPLIT);
    end
  end

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_rate
    always_ff @(posedge gated_clk) begin
      if (offset_load) begin
        rate[h] <= hyp_base + PHASE_WIDTH'(h) * hyp_step;
      end else if (rate_load) begin
        rate[h] <= rate[h] + doppler_phase;
      end
    end
  end

  // Flags, in step with the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      real_done <= 1'b0;
      imag_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], pick_valid};
      real_done <= stage_valid[DEPTH] & stage_last[DEPTH] & ~stage_imag[DEPTH];
      imag_done <= stage_valid[DEPTH] & stage_last[DEPTH] & stage_imag[DEPTH];
    end
    stage_first <= {stage_first[DEPTH-1:1], pick_first};
    stage_last <= {stage_last[DEPTH-1:1], pick_last};
    stage_imag <= {stage_imag[DEPTH-1:1], pick_imag};
    stage_slot[1] <= pick_slot;
    for (int stage = 2; stage <= DEPTH; stage++) begin
      stage_slot[stage] <= stage_slot[stage-1];
    end
    done_slot <= stage_slot[DEPTH];
  end

  // Product as the lanes take it. The imaginary pass swaps the halves and negates the second one.
  assign source_real = stage_imag[SOURCE_STAGE] ? product_imag : product_real;
  assign source_imag = stage_imag[SOURCE_STAGE] ? product_real : product_imag;

  // Lanes
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_lane
    score_lane u_lane (
      .clk(gated_clk),
      .rate(rate[h]),
      .separation(pick_separation[h]),
      .source_real(source_real),
      .source_imag(source_imag),
      .imag_flip(stage_imag[SOURCE_STAGE]),
      .accumulate(stage_valid[DEPTH]),
      .restart(stage_first[DEPTH]),
      .score(score[h])
    );
  end

endmodule
