// Carries one configuration word at a time from pclk into clk by a four-phase
// request and acknowledge, and brings the replay request and run state back.
// The pclk end holds the word while req is high, and the clk end captures it,
// together with the geometry registers that BUSY keeps still, when it first
// sees the synchronized req. Either reset clears req at the pclk end and sets
// ack at the clk end, so a word in transit is dropped and nothing is taken twice.
module cfg_cdc #(
  parameter int WORD_WIDTH = 26,
  parameter int GEOMETRY_WIDTH = 56
) (
  // pclk end
  input  logic                      pclk,
  input  logic                      apb_rst_n,
  input  logic                      core_rst_p_n,
  input  logic                      send,
  input  logic [WORD_WIDTH-1:0]     send_word,
  input  logic [GEOMETRY_WIDTH-1:0] geometry_p,
  output logic                      busy,
  output logic                      replay_req_p,
  output logic                      run_active_p,

  // clk end
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      preset_c_n,
  output logic                      word_valid,
  output logic [WORD_WIDTH-1:0]     word,
  output logic [GEOMETRY_WIDTH-1:0] geometry,
  input  logic                      replay_req,
  input  logic                      run_active
);

  logic                  req;
  logic                  req_c;
  logic                  ack;
  logic                  ack_p;
  logic [WORD_WIDTH-1:0] held_word;
  logic                  pclk_idle_n;
  logic                  clk_idle_n;
  logic                  capture;

  assign pclk_idle_n = apb_rst_n & core_rst_p_n;
  assign clk_idle_n = core_rst_n & preset_c_n;

  // pclk end: raise req with the held word, drop it on ack
  always_ff @(posedge pclk) begin
    if (!pclk_idle_n) begin
      req <= 1'b0;
    end else if (send) begin
      req <= 1'b1;
    end else if (ack_p) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (send) begin
      held_word <= send_word;
    end
  end

  assign busy = req | ack_p;

  dmc_sync #(
    .STAGES(2)
  ) u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_p)
  );

  // clk end: capture once per req, hold ack until req falls. Reset sets ack, so
  // after either reset the clk end waits for req to go low before it takes a
  // word, and a request raised before the reset is never taken.
  dmc_sync #(
    .STAGES(3)
  ) u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_c)
  );

  assign capture = req_c & ~ack & clk_idle_n;

  always_ff @(posedge clk) begin
    if (!clk_idle_n) begin
      ack <= 1'b1;
    end else begin
      ack <= req_c;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_idle_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      word <= held_word;
      geometry <= geometry_p;
    end
  end

  // Status back to pclk
  dmc_sync #(
    .STAGES(2)
  ) u_replay_sync (
    .clk(pclk),
    .d(replay_req),
    .q(replay_req_p)
  );

  dmc_sync #(
    .STAGES(2)
  ) u_run_sync (
    .clk(pclk),
    .d(run_active),
    .q(run_active_p)
  );

endmodule
