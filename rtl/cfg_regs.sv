// Slice configuration: slot schedule, pair table and hypothesis parameters
module cfg_regs
  import dmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       test_mode,
  input  logic                       cfg_valid,
  input  logic [CFG_ADDRESS_WIDTH-1:0] cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]  cfg_data,
  output logic [FIRE_TIME_WIDTH-1:0] slot_time [TRANSMITTERS],
  output logic [ELEMENT_WIDTH-1:0]   pair_a [PAIRS],
  output logic [ELEMENT_WIDTH-1:0]   pair_b [PAIRS],
  output logic [PHASE_WIDTH-1:0]     hyp_base,
  output logic [PHASE_WIDTH-1:0]     hyp_step,
  output logic [PHASE_WIDTH-1:0]     dop_scale,
  output logic                       written
);

  logic                         pin_valid;
  logic [CFG_ADDRESS_WIDTH-1:0] pin_addr;
  logic [CFG_DATA_WIDTH-1:0]    pin_data;
  logic                         write_valid;
  logic [CFG_ADDRESS_WIDTH-1:0] write_addr;
  logic [CFG_DATA_WIDTH-1:0]    write_data;

  // Pin registers, nothing in front and one reader each
  always_ff @(posedge clk) begin
    pin_valid <= cfg_valid;
    pin_addr <= cfg_addr;
    pin_data <= cfg_data;
  end

  // Write register
  always_ff @(posedge clk) begin
    write_valid <= pin_valid;
    write_addr <= pin_addr;
    write_data <= pin_data;
  end

  // Configuration words, each behind its own clock gate. They have no reset, because the top writes
  // the whole space again after every reset, so their gates stay shut in reset and a write made
  // while the slice is in reset still lands in its own word alone.
  for (genvar tx = 0; tx < TRANSMITTERS; tx++) begin : g_slot
    logic word_clk;

    dmc_clock_gate u_gate (
      .clk(clk),
      .rst_n(1'b1),
      .enable(write_valid && write_addr == CFG_SLOT + 8'(tx)),
      .test_mode(test_mode),
      .gated_clk(word_clk)
    );

    logic [FIRE_TIME_WIDTH-1:0] word;

    always_ff @(posedge word_clk) begin
      word <= write_data[FIRE_TIME_WIDTH-1:0];
    end

    assign slot_time[tx] = word;
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic a_clk;
    logic b_clk;

    dmc_clock_gate u_gate_a (
      .clk(clk),
      .rst_n(1'b1),
      .enable(write_valid && write_addr == CFG_PAIR + 8'(2 * p)),
      .test_mode(test_mode),
      .gated_clk(a_clk)
    );

    dmc_clock_gate u_gate_b (
      .clk(clk),
      .rst_n(1'b1),
      .enable(write_valid && write_addr == CFG_PAIR + 8'(2 * p + 1)),
      .test_mode(test_mode),
      .gated_clk(b_clk)
    );

    logic [ELEMENT_WIDTH-1:0] element_a;
    logic [ELEMENT_WIDTH-1:0] element_b;

    always_ff @(posedge a_clk) begin
      element_a <= write_data[ELEMENT_WIDTH-1:0];
    end

    always_ff @(posedge b_clk) begin
      element_b <= write_data[ELEMENT_WIDTH-1:0];
    end

    assign pair_a[p] = element_a;
    assign pair_b[p] = element_b;
  end

  localparam logic [CFG_ADDRESS_WIDTH-1:0] HYP_ADDRESS [3] = '{CFG_HYP_BASE, CFG_HYP_STEP, CFG_DOP_SCALE};

  logic [PHASE_WIDTH-1:0] hyp_word [3];

  for (genvar word = 0; word < 3; word++) begin : g_hyp
    logic word_clk;

    dmc_clock_gate u_gate (
      .clk(clk),
      .rst_n(1'b1),
      .enable(write_valid && write_addr == HYP_ADDRESS[word]),
      .test_mode(test_mode),
      .gated_clk(word_clk)
    );

    logic [PHASE_WIDTH-1:0] value;

    always_ff @(posedge word_clk) begin
      value <= write_data;
    end

    assign hyp_word[word] = value;
  end

  assign hyp_base = hyp_word[0];
  assign hyp_step = hyp_word[1];
  assign dop_scale = hyp_word[2];

  // Every write restarts the pair walk, reserved addresses included. The flag has no reset either,
  // so a write near the end of a reset still restarts the walk that follows it.
  always_ff @(posedge clk) begin
    written <= write_valid;
  end

endmodule
