// One slice of the Doppler motion compensator.
// Cells are written into three banks as they arrive, while pair_tap and hyp_scorer estimate the
// winning hypothesis from 16 element pairs. Each estimated slot is then read out in beat order,
// rotated by the twiddles of its own winner, and followed by its velocity record.
module dmc_slice
  import dmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic [15:0]            in_cell,
  input  logic [255:0]           in_data,
  output logic                   in_credit,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_last,
  output logic [255:0]           out_data,
  output logic                   rec_valid,
  input  logic                   rec_ready,
  output logic [63:0]            rec_data,
  input  logic                   cfg_valid,
  input  logic [7:0]             cfg_addr,
  input  logic [15:0]            cfg_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]             scan_out
);

  // Configuration
  logic [FIRE_TIME_WIDTH-1:0]      slot_time [TRANSMITTERS];
  logic [ELEMENT_WIDTH-1:0]        pair_a [PAIRS];
  logic [ELEMENT_WIDTH-1:0]        pair_b [PAIRS];
  logic [PHASE_WIDTH-1:0]          hyp_base;
  logic [PHASE_WIDTH-1:0]          hyp_step;
  logic [PHASE_WIDTH-1:0]          dop_scale;
  logic                            cfg_written;
  logic [PAIRS-1:0]                late_is_a;
  logic [FIRE_TIME_WIDTH-1:0]      separation [PAIRS];
  logic [SEPARATION_SUM_WIDTH-1:0] separation_sum;
  logic                            table_ready;

  // Beats
  logic                            beat_valid;
  logic                            beat_first;
  logic                            beat_last;
  logic [BEAT_INDEX_WIDTH-1:0]     beat_index;
  logic [BEAT_WIDTH-1:0]           beat_data;
  logic [TAG_WIDTH-1:0]            cell_tag;
  logic [1:0]                      write_slot;

  // Estimation
  logic                            pick_valid;
  logic                            pick_first;
  logic                            pick_last;
  logic                            pick_imag;
  logic [1:0]                      pick_slot;
  logic [FIRE_TIME_WIDTH-1:0]      pick_separation [HYPOTHESES];
  logic signed [PRODUCT_WIDTH-1:0] product_real;
  logic signed [PRODUCT_WIDTH-1:0] product_imag;
  logic [PHASE_WIDTH-1:0]          rate [HYPOTHESES];
  logic signed [SCORE_WIDTH-1:0]   score [HYPOTHESES];
  logic                            real_done;
  logic                            imag_done;
  logic [1:0]                      done_slot;
  logic                            select_valid;
  logic [1:0]                      select_slot;
  logic [HYPOTHESIS_WIDTH-1:0]     winner;
  logic [PHASE_WIDTH-1:0]          winner_rate;
  logic signed [SCORE_WIDTH-1:0]   winner_score;
  logic                            velocity_valid;
  logic [1:0]                      velocity_slot;
  logic [PHASE_WIDTH-1:0]          velocity;
  logic [PHASE_WIDTH-1:0]          slot_rate [SLOTS];

  // Read-out
  logic [SLOTS-1:0]                slot_waiting;
  logic                            twiddle_ready;
  logic [1:0]                      twiddle_slot;
  logic                            twiddle_pop;
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_cosine;
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_sine;
  logic                            read_valid;
  logic [BEAT_INDEX_WIDTH-1:0]     read_beat;
  logic [1:0]                      read_bank;
  logic [WORD_WIDTH-1:0]           bank_data [BANKS];
  logic                            advance;
  logic                            rotate_valid;
  logic                            rotate_last;
  logic [BEAT_WIDTH-1:0]           rotate_data;
  logic                            samples_done;
  logic                            record_done;
  logic [1:0]                      record_slot;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // Reset, registered at the pin and then copied once for each unit. The slice acts two cycles
  // behind rst_n, and the input and configuration ports keep the same two cycles. Only the three
  // output valids take rst_n from the port, so that no output is offered in reset.
  logic pin_rst_n;
  logic in_rst_n;
  logic bank_rst_n;
  logic tap_rst_n;
  logic scorer_rst_n;
  logic select_rst_n;
  logic residual_rst_n;
  logic record_rst_n;
  logic twiddle_rst_n;
  logic rotator_rst_n;
  logic out_rst_n;

  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
    in_rst_n <= pin_rst_n;
    bank_rst_n <= pin_rst_n;
    tap_rst_n <= pin_rst_n;
    scorer_rst_n <= pin_rst_n;
    select_rst_n <= pin_rst_n;
    residual_rst_n <= pin_rst_n;
    record_rst_n <= pin_rst_n;
    twiddle_rst_n <= pin_rst_n;
    rotator_rst_n <= pin_rst_n;
    out_rst_n <= pin_rst_n;
  end

  cfg_regs u_cfg_regs (
    .clk(clk),
    .test_mode(test_mode),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .slot_time(slot_time),
    .pair_a(pair_a),
    .pair_b(pair_b),
    .hyp_base(hyp_base),
    .hyp_step(hyp_step),
    .dop_scale(dop_scale),
    .written(cfg_written)
  );

  in_stage u_in_stage (
    .clk(clk),
    .pin_rst_n(pin_rst_n),
    .rst_n(in_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_cell(in_cell),
    .in_data(in_data),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .cell_tag(cell_tag)
  );

  bank_ctrl u_bank_ctrl (
    .clk(clk),
    .port_rst_n(rst_n),
    .rst_n(bank_rst_n),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .write_slot(write_slot),
    .estimate_valid(select_valid),
    .estimate_slot(select_slot),
    .samples_done(samples_done),
    .record_done(record_done),
    .record_slot(record_slot),
    .slot_waiting(slot_waiting),
    .in_credit(in_credit),
    .twiddle_ready(twiddle_ready),
    .twiddle_slot(twiddle_slot),
    .advance(advance),
    .read_valid(read_valid),
    .read_beat(read_beat),
    .read_bank(read_bank),
    .bank_data(bank_data)
  );

  pair_tap #(
    .COPIES(HYPOTHESES)
  ) u_pair_tap (
    .clk(clk),
    .rst_n(tap_rst_n),
    .test_mode(test_mode),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_index(beat_index),
    .beat_data(beat_data),
    .write_slot(write_slot),
    .pair_a(pair_a),
    .pair_b(pair_b),
    .late_is_a(late_is_a),
    .separation(separation),
    .table_ready(table_ready),
    .pick_valid(pick_valid),
    .pick_first(pick_first),
    .pick_last(pick_last),
    .pick_imag(pick_imag),
    .pick_slot(pick_slot),
    .pick_separation(pick_separation),
    .product_real(product_real),
    .product_imag(product_imag)
  );

  hyp_scorer u_hyp_scorer (
    .clk(clk),
    .rst_n(scorer_rst_n),
    .test_mode(test_mode),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .doppler(cell_tag[DOPPLER_WIDTH-1:0]),
    .hyp_base(hyp_base),
    .hyp_step(hyp_step),
    .dop_scale(dop_scale),
    .pick_valid(pick_valid),
    .pick_first(pick_first),
    .pick_last(pick_last),
    .pick_imag(pick_imag),
    .pick_slot(pick_slot),
    .pick_separation(pick_separation),
    .product_real(product_real),
    .product_imag(product_imag),
    .rate(rate),
    .score(score),
    .real_done(real_done),
    .imag_done(imag_done),
    .done_slot(done_slot)
  );

  hyp_select u_hyp_select (
    .clk(clk),
    .rst_n(select_rst_n),
    .sums_valid(real_done),
    .sums_slot(done_slot),
    .score(score),
    .rate(rate),
    .select_valid(select_valid),
    .select_slot(select_slot),
    .winner(winner),
    .winner_rate(winner_rate),
    .winner_score(winner_score)
  );

  residual_est u_residual_est (
    .clk(clk),
    .rst_n(residual_rst_n),
    .select_valid(select_valid),
    .select_slot(select_slot),
    .winner(winner),
    .winner_rate(winner_rate),
    .winner_score(winner_score),
    .imag_done(imag_done),
    .score(score),
    .separation_sum(separation_sum),
    .velocity_valid(velocity_valid),
    .velocity_slot(velocity_slot),
    .velocity(velocity)
  );

  rec_stage u_rec_stage (
    .clk(clk),
    .port_rst_n(rst_n),
    .rst_n(record_rst_n),
    .cell_start(beat_valid & beat_first),
    .write_slot(write_slot),
    .cell_tag(cell_tag),
    .select_valid(select_valid),
    .select_slot(select_slot),
    .winner(winner),
    .winner_rate(winner_rate),
    .velocity_valid(velocity_valid),
    .velocity_slot(velocity_slot),
    .velocity(velocity),
    .slot_rate(slot_rate),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .record_done(record_done),
    .record_slot(record_slot)
  );

  twiddle_gen u_twiddle_gen (
    .clk(clk),
    .rst_n(twiddle_rst_n),
    .test_mode(test_mode),
    .slot_time(slot_time),
    .pair_a(pair_a),
    .pair_b(pair_b),
    .cfg_written(cfg_written),
    .late_is_a(late_is_a),
    .separation(separation),
    .separation_sum(separation_sum),
    .table_ready(table_ready),
    .slot_waiting(slot_waiting),
    .slot_rate(slot_rate),
    .twiddle_ready(twiddle_ready),
    .twiddle_slot(twiddle_slot),
    .twiddle_pop(twiddle_pop),
    .twiddle_cosine(twiddle_cosine),
    .twiddle_sine(twiddle_sine)
  );

  rotator u_rotator (
    .clk(clk),
    .rst_n(rotator_rst_n),
    .test_mode(test_mode),
    .read_valid(read_valid),
    .read_beat(read_beat),
    .read_bank(read_bank),
    .bank_data(bank_data),
    .advance(advance),
    .twiddle_cosine(twiddle_cosine),
    .twiddle_sine(twiddle_sine),
    .twiddle_pop(twiddle_pop),
    .rotate_valid(rotate_valid),
    .rotate_last(rotate_last),
    .rotate_data(rotate_data)
  );

  out_stage u_out_stage (
    .clk(clk),
    .port_rst_n(rst_n),
    .rst_n(out_rst_n),
    .rotate_valid(rotate_valid),
    .rotate_last(rotate_last),
    .rotate_data(rotate_data),
    .advance(advance),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_last(out_last),
    .out_data(out_data),
    .samples_done(samples_done)
  );

endmodule
