// Pair capture and the pair multiplier.
// Both samples of each of the 16 pairs are caught from the beat stream, and a pair is queued once both
// are in. Queued pairs go through one multiplier, lowest pair first, as late times conjugate early.
// After the 16th pair of a cell the same pairs are sent once more with the imag flag set, so that the
// scorer can form the winner's imaginary sum without a second set of multipliers. The multiplier
// takes three stages: partial products by five-bit chunks of the early sample, their sums in pairs,
// and the final sum.
module pair_tap
  import dmc_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // Beats and configuration
  input  logic                        beat_valid,
  input  logic                        beat_first,
  input  logic [BEAT_INDEX_WIDTH-1:0] beat_index,
  input  logic [BEAT_WIDTH-1:0]       beat_data,
  input  logic [1:0]                  write_slot,
  input  logic [ELEMENT_WIDTH-1:0]    pair_a [PAIRS],
  input  logic [ELEMENT_WIDTH-1:0]    pair_b [PAIRS],
  input  logic [PAIRS-1:0]            late_is_a,
  input  logic [FIRE_TIME_WIDTH-1:0]  separation [PAIRS],
  input  logic                        table_ready,

  // Picked pair, with its separation a cycle later and its product three cycles later. Each reader
  // gets its own copy of the separation, to spread the fan-out.
  output logic                        pick_valid,
  output logic                        pick_first,
  output logic                        pick_last,
  output logic                        pick_imag,
  output logic [1:0]                  pick_slot,
  output logic [FIRE_TIME_WIDTH-1:0]  pick_separation [COPIES],
  output logic signed [PRODUCT_WIDTH-1:0] product_real,
  output logic signed [PRODUCT_WIDTH-1:0] product_imag
);

  localparam int HALF = SAMPLE_WIDTH / 2;
  localparam int CHUNK = 5;
  localparam int CHUNKS = 3;
  localparam int PART_WIDTH = HALF + CHUNK + 1;
  localparam int PAIR_WIDTH = PART_WIDTH + 1;
  localparam int SUM_WIDTH = 2 * HALF + 1;

  logic                     gated_clk;
  logic                     cell_start;
  logic [SAMPLE_WIDTH-1:0]  sample_a [PAIRS];
  logic [SAMPLE_WIDTH-1:0]  sample_b [PAIRS];
  logic [PAIRS-1:0]         have_a;
  logic [PAIRS-1:0]         have_b;
  logic [BEAT_INDEX_WIDTH-1:0] following_beat;
  logic [PAIRS-1:0]         next_a;
  logic [PAIRS-1:0]         next_b;
  logic [PAIRS-1:0]         take_a;
  logic [PAIRS-1:0]         take_b;
  logic [PAIRS-1:0]         pending;
  logic [PAIRS-1:0]         completed;
  logic [PAIRS-1:0]         chosen;
  logic                     any_pending;
  logic                     pick;
  logic [PAIR_INDEX_WIDTH:0] pick_count;
  logic                     imag_pass;
  logic [1:0]               cell_slot;
  logic [1:0]               multiply_valid;

  logic [SAMPLE_WIDTH-1:0]  picked_a;
  logic [SAMPLE_WIDTH-1:0]  picked_b;
  logic [FIRE_TIME_WIDTH-1:0] picked_separation;
  logic                     picked_late_a;
  logic [SAMPLE_WIDTH-1:0]  late_sample;
  logic [SAMPLE_WIDTH-1:0]  early_sample;
  logic [FIRE_TIME_WIDTH-1:0] held_separation;

  // Clock gate
  assign any_pending = |pending;

  dmc_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(beat_valid | any_pending | pick_valid | (|multiply_valid)),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Sample capture
  assign cell_start = beat_valid & beat_first;

  // Beat matches are registered one beat ahead, so the capture enables are two gates deep.
  assign following_beat = beat_index + 1'b1;

  for (genvar p = 0; p < PAIRS; p++) begin : g_capture
    assign take_a[p] = beat_valid & (beat_first ? (pair_a[p][ELEMENT_WIDTH-1:3] == '0) : next_a[p]);
    assign take_b[p] = beat_valid & (beat_first ? (pair_b[p][ELEMENT_WIDTH-1:3] == '0) : next_b[p]);

    always_ff @(posedge gated_clk) begin
      if (beat_valid) begin
        next_a[p] <= pair_a[p][ELEMENT_WIDTH-1:3] == following_beat;
        next_b[p] <= pair_b[p][ELEMENT_WIDTH-1:3] == following_beat;
      end
    end

    // Each sample register has its own gate, which saves a hold mux on each of its 32 bits.
    logic clk_a;
    logic clk_b;

    dmc_clock_gate u_gate_a (
      .clk(clk),
      .rst_n(rst_n),
      .enable(take_a[p]),
      .test_mode(test_mode),
      .gated_clk(clk_a)
    );

    dmc_clock_gate u_gate_b (
      .clk(clk),
      .rst_n(rst_n),
      .enable(take_b[p]),
      .test_mode(test_mode),
      .gated_clk(clk_b)
    );

    logic [SAMPLE_WIDTH-1:0] held_a;
    logic [SAMPLE_WIDTH-1:0] held_b;

    always_ff @(posedge clk_a) begin
      held_a <= beat_data[pair_a[p][2:0]*SAMPLE_WIDTH+:SAMPLE_WIDTH];
    end

    always_ff @(posedge clk_b) begin
      held_b <= beat_data[pair_b[p][2:0]*SAMPLE_WIDTH+:SAMPLE_WIDTH];
    end

    assign sample_a[p] = held_a;
    assign sample_b[p] = held_b;
  end

  // Completion
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      completed[p] = (take_a[p] | (have_a[p] & ~cell_start)) & (take_b[p] | (have_b[p] & ~cell_start))
                   & ~(have_a[p] & have_b[p] & ~cell_start);
    end
  end

  // Lowest pending pair first. Picks wait while the pair table is walked after a configuration
  // write, because a cell may follow the write at once and its pairs may complete in its first beats.
  assign pick = any_pending & table_ready;
  assign chosen = pick ? pending & (~pending + 1'b1) : '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      have_a <= '0;
      have_b <= '0;
      pending <= '0;
      pick_count <= '0;
      imag_pass <= 1'b0;
      pick_valid <= 1'b0;
      multiply_valid <= '0;
    end else begin
      have_a <= (cell_start ? '0 : have_a) | take_a;
      have_b <= (cell_start ? '0 : have_b) | take_b;
      pick_valid <= pick;
      multiply_valid <= {multiply_valid[0], pick_valid};
      if (cell_start) begin
        pick_count <= '0;
        imag_pass <= 1'b0;
      end
      if (pick && pick_count == (PAIR_INDEX_WIDTH + 1)'(PAIRS - 1)) begin
        pending <= imag_pass ? '0 : '1;
        pick_count <= '0;
        imag_pass <= ~imag_pass;
      end else begin
        pending <= (pending & ~chosen) | completed;
        if (pick) begin
          pick_count <= pick_count + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cell_start) begin
      cell_slot <= write_slot;
    end
  end

  // Operand select
  always_comb begin
    picked_a = '0;
    picked_b = '0;
    picked_separation = '0;
    picked_late_a = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      picked_a |= chosen[p] ? sample_a[p] : '0;
      picked_b |= chosen[p] ? sample_b[p] : '0;
      picked_separation |= chosen[p] ? separation[p] : '0;
      picked_late_a |= chosen[p] & late_is_a[p];
    end
  end

  always_ff @(posedge gated_clk) begin
    late_sample <= picked_late_a ? picked_a : picked_b;
    early_sample <= picked_late_a ? picked_b : picked_a;
    held_separation <= picked_separation;
    for (int copy = 0; copy < COPIES; copy++) begin
      pick_separation[copy] <= held_separation;
    end
    pick_first <= pick_count == '0;
    pick_last <= pick_count == (PAIR_INDEX_WIDTH + 1)'(PAIRS - 1);
    pick_imag <= imag_pass;
    pick_slot <= cell_slot;
  end

  // Pair multiplier, partial products by chunks of the early sample, the top chunk signed
  logic signed [HALF-1:0] late_real;
  logic signed [HALF-1:0] late_imag;
  logic signed [CHUNK:0]  early_real_chunk [CHUNKS];
  logic signed [CHUNK:0]  early_imag_chunk [CHUNKS];

  assign late_real = late_sample[HALF-1:0];
  assign late_imag = late_sample[SAMPLE_WIDTH-1:HALF];

  for (genvar chunk = 0; chunk < CHUNKS - 1; chunk++) begin : g_chunk
    assign early_real_chunk[chunk] = {1'b0, early_sample[chunk*CHUNK+:CHUNK]};
    assign early_imag_chunk[chunk] = {1'b0, early_sample[HALF+chunk*CHUNK+:CHUNK]};
  end

  assign early_real_chunk[CHUNKS-1] = early_sample[HALF-1:(CHUNKS-1)*CHUNK];
  assign early_imag_chunk[CHUNKS-1] = early_sample[SAMPLE_WIDTH-1:HALF+(CHUNKS-1)*CHUNK];

  logic signed [PART_WIDTH-1:0] real_real [CHUNKS];
  logic signed [PART_WIDTH-1:0] imag_imag [CHUNKS];
  logic signed [PART_WIDTH-1:0] imag_real [CHUNKS];
  logic signed [PART_WIDTH-1:0] real_imag [CHUNKS];

  always_ff @(posedge gated_clk) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      real_real[chunk] <= late_real * early_real_chunk[chunk];
      imag_imag[chunk] <= late_imag * early_imag_chunk[chunk];
      imag_real[chunk] <= late_imag * early_real_chunk[chunk];
      real_imag[chunk] <= late_real * early_imag_chunk[chunk];
    end
  end

  // Pair multiplier, sums of each chunk
  logic signed [PAIR_WIDTH-1:0] chunk_real [CHUNKS];
  logic signed [PAIR_WIDTH-1:0] chunk_imag [CHUNKS];

  always_ff @(posedge gated_clk) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      chunk_real[chunk] <= PAIR_WIDTH'(real_real[chunk]) + PAIR_WIDTH'(imag_imag[chunk]);
      chunk_imag[chunk] <= PAIR_WIDTH'(imag_real[chunk]) - PAIR_WIDTH'(real_imag[chunk]);
    end
  end

  // Pair multiplier, final sums
  logic signed [SUM_WIDTH-1:0] sum_real;
  logic signed [SUM_WIDTH-1:0] sum_imag;

  always_comb begin
    sum_real = '0;
    sum_imag = '0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      sum_real += SUM_WIDTH'(chunk_real[chunk]) <<< (chunk * CHUNK);
      sum_imag += SUM_WIDTH'(chunk_imag[chunk]) <<< (chunk * CHUNK);
    end
  end

  always_ff @(posedge gated_clk) begin
    product_real <= PRODUCT_WIDTH'(sum_real >>> HALF);
    product_imag <= PRODUCT_WIDTH'(sum_imag >>> HALF);
  end

endmodule
