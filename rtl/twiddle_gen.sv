// Slot phases, the pair table derived from them, and the twiddles of the slot being read.
// Every firing time in the slice is read through slot_phase. After reset and after every
// configuration write, a walk over the 16 pairs orients each pair, forms its separation and the
// separation sum, and keeps them in registers, so that no phase is looked up on the latency path.
// The twiddles of each estimated slot are made in transmitter order into a two-entry queue that the
// rotator pops on the first beat of each transmitter.
module twiddle_gen
  import dmc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // Configuration and the pair table
  input  logic [FIRE_TIME_WIDTH-1:0]        slot_time [TRANSMITTERS],
  input  logic [ELEMENT_WIDTH-1:0]          pair_a [PAIRS],
  input  logic [ELEMENT_WIDTH-1:0]          pair_b [PAIRS],
  input  logic                              cfg_written,
  output logic [PAIRS-1:0]                  late_is_a,
  output logic [FIRE_TIME_WIDTH-1:0]        separation [PAIRS],
  output logic [SEPARATION_SUM_WIDTH-1:0]   separation_sum,
  output logic                              table_ready,

  // Slots to rotate
  input  logic [SLOTS-1:0]                  slot_waiting,
  input  logic [PHASE_WIDTH-1:0]            slot_rate [SLOTS],
  output logic                              twiddle_ready,
  output logic [1:0]                        twiddle_slot,

  // Queue head
  input  logic                              twiddle_pop,
  output logic signed [TWIDDLE_WIDTH-1:0]   twiddle_cosine,
  output logic signed [TWIDDLE_WIDTH-1:0]   twiddle_sine
);

  localparam int QUEUE_DEPTH = 2;
  localparam int LOOKUP_DEPTH = 3;

  logic                              gated_clk;

  // Firing time of a transmitter, the one place where slot timing enters the slice
  function automatic logic [FIRE_TIME_WIDTH-1:0] slot_phase(input logic [TRANSMITTER_WIDTH-1:0] tx);
    logic [FIRE_TIME_WIDTH-1:0] result;
    result = '0;
    for (int index = 0; index < TRANSMITTERS; index++) begin
      if (tx == TRANSMITTER_WIDTH'(index)) begin
        result = slot_time[index];
      end
    end
    return result;
  endfunction

  // Pair walk
  logic                              walk_active;
  logic [PAIR_INDEX_WIDTH-1:0]       walk_pair;
  logic                              walk_step;
  logic [PAIR_INDEX_WIDTH-1:0]       walk_step_pair;
  logic [FIRE_TIME_WIDTH-1:0]        phase_a;
  logic [FIRE_TIME_WIDTH-1:0]        phase_b;
  logic                              step_late_a;
  logic [FIRE_TIME_WIDTH-1:0]        step_separation;
  logic                              walk_sum;
  logic [FIRE_TIME_WIDTH-1:0]        sum_separation;

  // Generator and queue
  logic [1:0]                        generate_slot;
  logic [TRANSMITTER_WIDTH-1:0]      generate_tx;
  logic                              generate_issue;
  logic [LOOKUP_DEPTH:0]             lookup_valid;
  logic [LOOKUP_DEPTH:0]             lookup_first;
  logic [1:0]                        lookup_slot [LOOKUP_DEPTH:0];
  logic [PHASE_WIDTH-1:0]            generate_rate;
  logic [PHASE_WIDTH-1:0]            issue_rate;
  logic [FIRE_TIME_WIDTH-1:0]        issue_time;
  logic                              lookup_cosine_flip;
  logic                              lookup_sine_flip;
  logic                              cosine_flip;
  logic                              sine_flip;
  logic [TWIDDLE_WIDTH-2:0]          cosine_magnitude;
  logic [TWIDDLE_WIDTH-2:0]          sine_magnitude;
  logic [2:0]                        in_flight;
  logic [1:0]                        queue_count;
  logic                              queue_read;
  logic                              queue_write;
  logic signed [TWIDDLE_WIDTH-1:0]   queue_cosine [QUEUE_DEPTH];
  logic signed [TWIDDLE_WIDTH-1:0]   queue_sine [QUEUE_DEPTH];

  dmc_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cfg_written | walk_active | walk_step | walk_sum | generate_issue | (|lookup_valid) | twiddle_pop),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Walk, first step: firing times of both elements
  always_ff @(posedge gated_clk) begin
    if (!rst_n || cfg_written) begin
      walk_active <= 1'b1;
      walk_pair <= '0;
      walk_step <= 1'b0;
    end else begin
      walk_step <= walk_active;
      if (walk_active) begin
        walk_pair <= walk_pair + 1'b1;
        if (walk_pair == PAIR_INDEX_WIDTH'(PAIRS - 1)) begin
          walk_active <= 1'b0;
        end
      end
    end
    walk_step_pair <= walk_pair;
    phase_a <= slot_phase(pair_a[walk_pair][ELEMENT_WIDTH-1:ELEMENT_WIDTH-TRANSMITTER_WIDTH]);
    phase_b <= slot_phase(pair_b[walk_pair][ELEMENT_WIDTH-1:ELEMENT_WIDTH-TRANSMITTER_WIDTH]);
  end

  // Walk, second step: orientation and separation (B is late on equal times)
  assign step_late_a = phase_a > phase_b;
  assign step_separation = step_late_a ? phase_a - phase_b : phase_b - phase_a;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge gated_clk) begin
      if (walk_step && walk_step_pair == PAIR_INDEX_WIDTH'(p)) begin
        late_is_a[p] <= step_late_a;
        separation[p] <= step_separation;
      end
    end
  end

  // Walk, third step: the separation sum
  always_ff @(posedge gated_clk) begin
    if (!rst_n || cfg_written) begin
      walk_sum <= 1'b0;
    end else begin
      walk_sum <= walk_step;
    end
    sum_separation <= step_separation;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || cfg_written) begin
      separation_sum <= '0;
    end else if (walk_sum) begin
      separation_sum <= separation_sum + SEPARATION_SUM_WIDTH'(sum_separation);
    end
  end

  assign table_ready = ~walk_active & ~walk_step & ~walk_sum;

  // Generator, one transmitter per cycle while the queue has room
  assign in_flight = 3'(lookup_valid[0]) + 3'(lookup_valid[1]) + 3'(lookup_valid[2]) + 3'(lookup_valid[3]);
  assign generate_issue = slot_bit(slot_waiting, generate_slot) & table_ready
                        & (3'(queue_count) + in_flight < 3'(QUEUE_DEPTH));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      generate_slot <= '0;
      generate_tx <= '0;
      lookup_valid <= '0;
      twiddle_ready <= 1'b0;
      twiddle_slot <= '0;
    end else begin
      lookup_valid <= {lookup_valid[LOOKUP_DEPTH-1:0], generate_issue};
      if (generate_issue) begin
        if (generate_tx == TRANSMITTER_WIDTH'(TRANSMITTERS - 1)) begin
          generate_tx <= '0;
          generate_slot <= next_slot(generate_slot);
        end else begin
          generate_tx <= generate_tx + 1'b1;
        end
      end
      if (lookup_valid[LOOKUP_DEPTH] && lookup_first[LOOKUP_DEPTH]) begin
        twiddle_ready <= 1'b1;
        twiddle_slot <= lookup_slot[LOOKUP_DEPTH];
      end
    end
    lookup_first <= {lookup_first[LOOKUP_DEPTH-1:0], generate_tx == '0};
    lookup_slot[0] <= generate_slot;
    for (int stage = 1; stage <= LOOKUP_DEPTH; stage++) begin
      lookup_slot[stage] <= lookup_slot[stage-1];
    end
    issue_rate <= generate_rate;
    issue_time <= slot_phase(generate_tx);
  end

  twiddle_lookup u_lookup (
    .clk(gated_clk),
    .rate(issue_rate),
    .fire_time(issue_time),
    .cosine_flip(lookup_cosine_flip),
    .sine_flip(lookup_sine_flip),
    .cosine_magnitude(cosine_magnitude),
    .sine_magnitude(sine_magnitude)
  );

  // Signs, in step with the magnitudes
  always_ff @(posedge gated_clk) begin
    cosine_flip <= lookup_cosine_flip;
    sine_flip <= lookup_sine_flip;
  end

  always_comb begin
    generate_rate = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (generate_slot == 2'(slot)) begin
        generate_rate = slot_rate[slot];
      end
    end
  end

  // Queue
  assign queue_write = lookup_valid[LOOKUP_DEPTH];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_write) - 2'(twiddle_pop);
      if (twiddle_pop) begin
        queue_read <= ~queue_read;
      end
    end
    if (queue_write) begin
      queue_cosine[queue_read ^ queue_count[0]] <= signed_twiddle(cosine_flip, cosine_magnitude);
      queue_sine[queue_read ^ queue_count[0]] <= signed_twiddle(sine_flip, sine_magnitude);
    end
  end

  assign twiddle_cosine = queue_cosine[queue_read];
  assign twiddle_sine = queue_sine[queue_read];

  function automatic logic signed [TWIDDLE_WIDTH-1:0] signed_twiddle(input logic flip,
                                                                     input logic [TWIDDLE_WIDTH-2:0] magnitude);
    logic signed [TWIDDLE_WIDTH-1:0] value;
    value = {1'b0, magnitude};
    return flip ? -value : value;
  endfunction

endmodule
