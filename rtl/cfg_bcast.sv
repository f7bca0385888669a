// Writes every configuration word to all slices through a broadcast register
// and one register per row. A core reset, or presetn seen in clk, marks a
// replay as pending and holds off new cells. Once the cells in flight have
// drained we ask pclk for the whole held copy, and its last word (address 255)
// ends the replay.
module cfg_bcast (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             preset_c_n,
  input  logic             word_valid,
  input  logic [1:0]       word_op,
  input  logic [7:0]       word_addr,
  input  logic [15:0]      word_data,
  input  logic             drained,
  output logic             replay_req,
  output logic             replay_done,
  output logic             start,
  output logic [1:0]       row_cfg_valid,
  output logic [1:0][7:0]  row_cfg_addr,
  output logic [1:0][15:0] row_cfg_data
);

  localparam logic [1:0] OP_REPLAY = 2'd1;
  localparam logic [1:0] OP_START = 2'd2;

  logic        replay_pending;
  logic        is_write;
  logic        replay_last;
  logic        cfg_valid;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_data;

  assign is_write = word_valid & (word_op != OP_START);
  assign replay_last = word_valid & (word_op == OP_REPLAY) & (word_addr == 8'hff);

  // Replay state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replay_pending <= 1'b1;
    end else if (!preset_c_n) begin
      replay_pending <= 1'b1;
    end else if (replay_last) begin
      replay_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || !preset_c_n) begin
      replay_req <= 1'b0;
    end else begin
      replay_req <= replay_pending & ~replay_last & drained;
    end
  end

  assign replay_done = ~replay_pending;

  // Run start
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start <= 1'b0;
    end else begin
      start <= word_valid & (word_op == OP_START) & ~replay_pending;
    end
  end

  // Broadcast stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= is_write;
    end
  end

  always_ff @(posedge clk) begin
    if (is_write) begin
      cfg_addr <= word_addr;
      cfg_data <= word_data;
    end
  end

  // Row registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      row_cfg_valid <= '0;
    end else begin
      row_cfg_valid <= {2{cfg_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      row_cfg_addr <= {2{cfg_addr}};
      row_cfg_data <= {2{cfg_data}};
    end
  end

endmodule
