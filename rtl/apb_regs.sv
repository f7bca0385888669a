// The APB registers on pclk, with the held copy of the slice configuration.
// Every access is decided at the end of its setup phase, or in each cycle in
// which it waits, so pready, pslverr and prdata come from registers. CFG writes
// and START go to clk one at a time through cfg_cdc, and after either reset the
// replay walks the held copy through the same path before they are taken again.
module apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [55:0] geometry,
  output logic        send,
  output logic [25:0] send_word,
  input  logic        cdc_busy,
  input  logic        replay_req,
  input  logic        run_active,
  input  logic        test_mode
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_REPLAY = 2'd1;
  localparam logic [1:0] OP_START = 2'd2;

  localparam logic [1:0] REPLAY_PENDING = 2'd0;
  localparam logic [1:0] REPLAY_RUNNING = 2'd1;
  localparam logic [1:0] REPLAY_FINISHING = 2'd2;
  localparam logic [1:0] REPLAY_IDLE = 2'd3;

  // Address decode
  logic       decide;
  logic       is_ctrl;
  logic       is_status;
  logic       is_base;
  logic       is_range;
  logic       is_doppler;
  logic       is_cfg;
  logic [7:0] cfg_addr;
  logic       pair_bad;
  logic       start_bit;

  assign decide = psel & (~penable | ~pready);
  assign is_ctrl = paddr[11:2] == 10'h000;
  assign is_status = paddr[11:2] == 10'h001;
  assign is_base = paddr[11:2] == 10'h002;
  assign is_range = paddr[11:2] == 10'h003;
  assign is_doppler = paddr[11:2] == 10'h004;
  assign is_cfg = paddr[11:10] == 2'b01;
  assign cfg_addr = paddr[9:2];
  assign pair_bad = (cfg_addr[7:5] == 3'b001) & (pwdata[9:0] > 10'd767);
  assign start_bit = pwdata[0];

  // Registers
  logic [23:0] cube_base;
  logic [8:0]  range_first;
  logic [8:0]  range_last;
  logic [6:0]  doppler_first;
  logic [6:0]  doppler_last;
  logic [15:0] held [256];
  logic        busy;
  logic        start_pending;
  logic [1:0]  replay_state;
  logic [7:0]  walk_addr;

  logic        core_in_reset;
  logic        replay_active;

  assign core_in_reset = ~core_rst_n;
  assign replay_active = replay_state != REPLAY_IDLE;
  assign geometry = {cube_base, range_first, range_last, doppler_first, doppler_last};

  // Access outcome
  logic        write_ok;
  logic        write_wait;
  logic        write_error;
  logic        cfg_write;
  logic        start_write;
  logic        geometry_write;
  logic        send_now;

  always_comb begin
    write_wait = 1'b0;
    write_error = 1'b0;
    if (is_cfg && core_in_reset) begin
      write_error = pair_bad;
    end else if (is_cfg) begin
      write_error = busy | pair_bad;
      write_wait = ~busy & (replay_active | cdc_busy);
    end else if (is_ctrl && start_bit) begin
      write_error = busy | core_in_reset;
      write_wait = ~write_error & (replay_active | cdc_busy);
    end else if (is_base || is_range || is_doppler) begin
      write_error = busy;
    end else if (!is_ctrl && !is_status) begin
      write_error = 1'b1;
    end
  end

  assign write_ok = decide & pwrite & ~write_wait & ~write_error;
  assign cfg_write = write_ok & is_cfg;
  assign start_write = write_ok & is_ctrl & start_bit;
  assign geometry_write = write_ok & (is_base | is_range | is_doppler);
  assign send_now = (cfg_write & ~core_in_reset) | start_write;

  // Read data, shared with the replay walk
  logic        cfg_read;
  logic [7:0]  read_addr;
  logic [15:0] read_word;
  logic [31:0] read_data;
  logic        read_error;

  assign cfg_read = decide & ~pwrite & is_cfg;
  assign read_addr = cfg_read ? cfg_addr : walk_addr;
  assign read_word = held[read_addr];

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (is_cfg) begin
      read_data = {16'b0, read_word};
    end else if (is_status) begin
      read_data = {29'b0, core_in_reset, replay_active, busy};
    end else if (is_base) begin
      read_data = {8'b0, cube_base};
    end else if (is_range) begin
      read_data = {7'b0, range_last, 7'b0, range_first};
    end else if (is_doppler) begin
      read_data = {9'b0, doppler_last, 9'b0, doppler_first};
    end else if (!is_ctrl) begin
      read_error = 1'b1;
    end
  end

  // Response registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else if (decide && pwrite) begin
      pready <= ~write_wait;
      pslverr <= write_error;
    end else if (decide) begin
      pready <= 1'b1;
      pslverr <= read_error;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata <= '0;
    end else if (decide && !pwrite) begin
      prdata <= read_data;
    end
  end

  // Geometry
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cube_base <= '0;
      range_first <= '0;
      range_last <= '0;
      doppler_first <= '0;
      doppler_last <= '0;
    end else if (geometry_write && is_base) begin
      cube_base <= pwdata[23:0];
    end else if (geometry_write && is_range) begin
      range_first <= pwdata[8:0];
      range_last <= pwdata[24:16];
    end else if (geometry_write && is_doppler) begin
      doppler_first <= pwdata[6:0];
      doppler_last <= pwdata[22:16];
    end
  end

  // Held copy, one clock gate per word. The gates open in reset, which loads
  // zeros into every word.
  logic [15:0] held_next;

  assign held_next = rst_n ? pwdata[15:0] : 16'b0;

  for (genvar a = 0; a < 256; a++) begin : g_held
    logic        word_clk;
    logic [15:0] word;

    dmc_clock_gate u_gate (
      .clk(pclk),
      .rst_n(rst_n),
      .enable(cfg_write && cfg_addr == 8'(a)),
      .test_mode(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= held_next;
    end

    assign held[a] = word;
  end

  // BUSY stays set until the start has crossed and the run has drained.
  always_ff @(posedge pclk) begin
    if (!rst_n || core_in_reset) begin
      busy <= 1'b0;
      start_pending <= 1'b0;
    end else if (start_write) begin
      busy <= 1'b1;
      start_pending <= 1'b1;
    end else begin
      if (start_pending && !cdc_busy) begin
        start_pending <= 1'b0;
      end
      if (!start_pending && !run_active) begin
        busy <= 1'b0;
      end
    end
  end

  // Replay walk
  logic walk_send;

  assign walk_send = (replay_state == REPLAY_RUNNING) & ~cdc_busy & ~cfg_read;

  always_ff @(posedge pclk) begin
    if (!rst_n || core_in_reset) begin
      replay_state <= REPLAY_PENDING;
      walk_addr <= '0;
    end else if (replay_state == REPLAY_PENDING && replay_req) begin
      replay_state <= REPLAY_RUNNING;
    end else if (walk_send) begin
      walk_addr <= walk_addr + 8'd1;
      if (walk_addr == 8'hff) begin
        replay_state <= REPLAY_FINISHING;
      end
    end else if (replay_state == REPLAY_FINISHING && !replay_req) begin
      replay_state <= REPLAY_IDLE;
    end
  end

  // Word to cfg_cdc
  always_comb begin
    send = walk_send | send_now;
    if (walk_send) begin
      send_word = {OP_REPLAY, walk_addr, read_word};
    end else if (start_write) begin
      send_word = {OP_START, 24'b0};
    end else begin
      send_word = {OP_WRITE, cfg_addr, pwdata[15:0]};
    end
  end

endmodule
