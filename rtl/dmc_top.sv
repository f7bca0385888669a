// Eight slices with the cube-memory port, the gathers and the APB registers.
// Slices 0 to 3 form the north row and 4 to 7 the south row, west to east, so
// column c holds slices c and c + 4. Each reset pin is synchronized into both
// clocks, and the slices get the core reset through two more registers.
module dmc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  output logic         cm_req_valid,
  input  logic         cm_req_ready,
  output logic [23:0]  cm_req_addr,
  input  logic         cm_rsp_valid,
  input  logic [255:0] cm_rsp_data,
  output logic         afft_valid,
  input  logic         afft_ready,
  output logic [255:0] afft_data,
  output logic         afft_last,
  output logic         vel_valid,
  input  logic         vel_ready,
  output logic [63:0]  vel_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [88:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [88:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic core_rst_p_n;
  logic apb_rst_n;
  logic preset_c_n;

  rst_sync #(
    .STAGES(3)
  ) u_core_reset_clk (
    .clk(clk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  rst_sync #(
    .STAGES(2)
  ) u_core_reset_pclk (
    .clk(pclk),
    .rst_n_async(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_p_n)
  );

  rst_sync #(
    .STAGES(2)
  ) u_apb_reset_pclk (
    .clk(pclk),
    .rst_n_async(presetn),
    .test_mode(test_mode),
    .rst_n(apb_rst_n)
  );

  rst_sync #(
    .STAGES(3)
  ) u_apb_reset_clk (
    .clk(clk),
    .rst_n_async(presetn),
    .test_mode(test_mode),
    .rst_n(preset_c_n)
  );

  // Slice reset, one register per row
  logic       slice_rst_n;
  logic [1:0] row_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= core_rst_n;
    row_rst_n <= {2{slice_rst_n}};
  end

  // APB registers and the crossing
  logic [55:0] geometry_p;
  logic        send;
  logic [25:0] send_word;
  logic        cdc_busy;
  logic        replay_req_p;
  logic        run_active_p;
  logic        word_valid;
  logic [25:0] word;
  logic [55:0] geometry;
  logic        replay_req;
  logic        run_active;

  apb_regs u_apb_regs (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .core_rst_n(core_rst_p_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .geometry(geometry_p),
    .send(send),
    .send_word(send_word),
    .cdc_busy(cdc_busy),
    .replay_req(replay_req_p),
    .run_active(run_active_p),
    .test_mode(test_mode)
  );

  cfg_cdc #(
    .WORD_WIDTH(26),
    .GEOMETRY_WIDTH(56)
  ) u_cfg_cdc (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .core_rst_p_n(core_rst_p_n),
    .send(send),
    .send_word(send_word),
    .geometry_p(geometry_p),
    .busy(cdc_busy),
    .replay_req_p(replay_req_p),
    .run_active_p(run_active_p),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .preset_c_n(preset_c_n),
    .word_valid(word_valid),
    .word(word),
    .geometry(geometry),
    .replay_req(replay_req),
    .run_active(run_active)
  );

  // Configuration broadcast
  logic             replay_done;
  logic             start;
  logic             drained;
  logic [1:0]       row_cfg_valid;
  logic [1:0][7:0]  row_cfg_addr;
  logic [1:0][15:0] row_cfg_data;

  cfg_bcast u_cfg_bcast (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .preset_c_n(preset_c_n),
    .word_valid(word_valid),
    .word_op(word[25:24]),
    .word_addr(word[23:16]),
    .word_data(word[15:0]),
    .drained(drained),
    .replay_req(replay_req),
    .replay_done(replay_done),
    .start(start),
    .row_cfg_valid(row_cfg_valid),
    .row_cfg_addr(row_cfg_addr),
    .row_cfg_data(row_cfg_data)
  );

  // Requests
  logic [7:0]  slice_credit;
  logic        rsp_beat;
  logic        afft_cell_done;
  logic        vel_cell_done;
  logic        tag_push;
  logic [2:0]  tag_slice;
  logic [15:0] tag_cell;

  req_seq u_req_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .geometry(geometry),
    .replay_done(replay_done),
    .in_credit(slice_credit),
    .rsp_beat(rsp_beat),
    .afft_cell_done(afft_cell_done),
    .vel_cell_done(vel_cell_done),
    .cm_req_valid(cm_req_valid),
    .cm_req_ready(cm_req_ready),
    .cm_req_addr(cm_req_addr),
    .tag_push(tag_push),
    .tag_slice(tag_slice),
    .tag_cell(tag_cell),
    .run_active(run_active),
    .drained(drained)
  );

  // Returns to the slices
  logic [7:0]        slice_in_valid;
  logic [1:0]        row_first;
  logic [1:0][15:0]  row_cell;
  logic [1:0][255:0] row_data;

  rsp_capture u_rsp_capture (
    .clk(clk),
    .rst_n(core_rst_n),
    .cm_rsp_valid(cm_rsp_valid),
    .cm_rsp_data(cm_rsp_data),
    .tag_push(tag_push),
    .tag_slice(tag_slice),
    .tag_cell(tag_cell),
    .rsp_beat(rsp_beat),
    .in_valid(slice_in_valid),
    .row_first(row_first),
    .row_cell(row_cell),
    .row_data(row_data)
  );

  // Slices
  logic [7:0]        slice_out_valid;
  logic [7:0]        slice_out_ready;
  logic [7:0]        slice_out_last;
  logic [7:0][255:0] slice_out_data;
  logic [7:0]        slice_rec_valid;
  logic [7:0]        slice_rec_ready;
  logic [7:0][63:0]  slice_rec_data;

  dmc_slice u_slice_0 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .in_valid(slice_in_valid[0]),
    .in_first(row_first[0]),
    .in_cell(row_cell[0]),
    .in_data(row_data[0]),
    .in_credit(slice_credit[0]),
    .out_valid(slice_out_valid[0]),
    .out_ready(slice_out_ready[0]),
    .out_last(slice_out_last[0]),
    .out_data(slice_out_data[0]),
    .rec_valid(slice_rec_valid[0]),
    .rec_ready(slice_rec_ready[0]),
    .rec_data(slice_rec_data[0]),
    .cfg_valid(row_cfg_valid[0]),
    .cfg_addr(row_cfg_addr[0]),
    .cfg_data(row_cfg_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:0]),
    .scan_out(scan_out[9:0])
  );

  dmc_slice u_slice_1 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .in_valid(slice_in_valid[1]),
    .in_first(row_first[0]),
    .in_cell(row_cell[0]),
    .in_data(row_data[0]),
    .in_credit(slice_credit[1]),
    .out_valid(slice_out_valid[1]),
    .out_ready(slice_out_ready[1]),
    .out_last(slice_out_last[1]),
    .out_data(slice_out_data[1]),
    .rec_valid(slice_rec_valid[1]),
    .rec_ready(slice_rec_ready[1]),
    .rec_data(slice_rec_data[1]),
    .cfg_valid(row_cfg_valid[0]),
    .cfg_addr(row_cfg_addr[0]),
    .cfg_data(row_cfg_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:10]),
    .scan_out(scan_out[19:10])
  );

  dmc_slice u_slice_2 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .in_valid(slice_in_valid[2]),
    .in_first(row_first[0]),
    .in_cell(row_cell[0]),
    .in_data(row_data[0]),
    .in_credit(slice_credit[2]),
    .out_valid(slice_out_valid[2]),
    .out_ready(slice_out_ready[2]),
    .out_last(slice_out_last[2]),
    .out_data(slice_out_data[2]),
    .rec_valid(slice_rec_valid[2]),
    .rec_ready(slice_rec_ready[2]),
    .rec_data(slice_rec_data[2]),
    .cfg_valid(row_cfg_valid[0]),
    .cfg_addr(row_cfg_addr[0]),
    .cfg_data(row_cfg_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[29:20]),
    .scan_out(scan_out[29:20])
  );

  dmc_slice u_slice_3 (
    .clk(clk),
    .rst_n(row_rst_n[0]),
    .in_valid(slice_in_valid[3]),
    .in_first(row_first[0]),
    .in_cell(row_cell[0]),
    .in_data(row_data[0]),
    .in_credit(slice_credit[3]),
    .out_valid(slice_out_valid[3]),
    .out_ready(slice_out_ready[3]),
    .out_last(slice_out_last[3]),
    .out_data(slice_out_data[3]),
    .rec_valid(slice_rec_valid[3]),
    .rec_ready(slice_rec_ready[3]),
    .rec_data(slice_rec_data[3]),
    .cfg_valid(row_cfg_valid[0]),
    .cfg_addr(row_cfg_addr[0]),
    .cfg_data(row_cfg_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[39:30]),
    .scan_out(scan_out[39:30])
  );

  dmc_slice u_slice_4 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .in_valid(slice_in_valid[4]),
    .in_first(row_first[1]),
    .in_cell(row_cell[1]),
    .in_data(row_data[1]),
    .in_credit(slice_credit[4]),
    .out_valid(slice_out_valid[4]),
    .out_ready(slice_out_ready[4]),
    .out_last(slice_out_last[4]),
    .out_data(slice_out_data[4]),
    .rec_valid(slice_rec_valid[4]),
    .rec_ready(slice_rec_ready[4]),
    .rec_data(slice_rec_data[4]),
    .cfg_valid(row_cfg_valid[1]),
    .cfg_addr(row_cfg_addr[1]),
    .cfg_data(row_cfg_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[49:40]),
    .scan_out(scan_out[49:40])
  );

  dmc_slice u_slice_5 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .in_valid(slice_in_valid[5]),
    .in_first(row_first[1]),
    .in_cell(row_cell[1]),
    .in_data(row_data[1]),
    .in_credit(slice_credit[5]),
    .out_valid(slice_out_valid[5]),
    .out_ready(slice_out_ready[5]),
    .out_last(slice_out_last[5]),
    .out_data(slice_out_data[5]),
    .rec_valid(slice_rec_valid[5]),
    .rec_ready(slice_rec_ready[5]),
    .rec_data(slice_rec_data[5]),
    .cfg_valid(row_cfg_valid[1]),
    .cfg_addr(row_cfg_addr[1]),
    .cfg_data(row_cfg_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[59:50]),
    .scan_out(scan_out[59:50])
  );

  dmc_slice u_slice_6 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .in_valid(slice_in_valid[6]),
    .in_first(row_first[1]),
    .in_cell(row_cell[1]),
    .in_data(row_data[1]),
    .in_credit(slice_credit[6]),
    .out_valid(slice_out_valid[6]),
    .out_ready(slice_out_ready[6]),
    .out_last(slice_out_last[6]),
    .out_data(slice_out_data[6]),
    .rec_valid(slice_rec_valid[6]),
    .rec_ready(slice_rec_ready[6]),
    .rec_data(slice_rec_data[6]),
    .cfg_valid(row_cfg_valid[1]),
    .cfg_addr(row_cfg_addr[1]),
    .cfg_data(row_cfg_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[69:60]),
    .scan_out(scan_out[69:60])
  );

  dmc_slice u_slice_7 (
    .clk(clk),
    .rst_n(row_rst_n[1]),
    .in_valid(slice_in_valid[7]),
    .in_first(row_first[1]),
    .in_cell(row_cell[1]),
    .in_data(row_data[1]),
    .in_credit(slice_credit[7]),
    .out_valid(slice_out_valid[7]),
    .out_ready(slice_out_ready[7]),
    .out_last(slice_out_last[7]),
    .out_data(slice_out_data[7]),
    .rec_valid(slice_rec_valid[7]),
    .rec_ready(slice_rec_ready[7]),
    .rec_data(slice_rec_data[7]),
    .cfg_valid(row_cfg_valid[1]),
    .cfg_addr(row_cfg_addr[1]),
    .cfg_data(row_cfg_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[79:70]),
    .scan_out(scan_out[79:70])
  );

  // The top's own chains are stitched in layout: four clk chains on bits 80 to 83 and five pclk
  // chains on bits 84 to 88.
  assign scan_out[88:80] = '0;

  // Gathers
  out_gather u_out_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_valid(slice_out_valid),
    .slice_ready(slice_out_ready),
    .slice_last(slice_out_last),
    .slice_data(slice_out_data),
    .afft_valid(afft_valid),
    .afft_ready(afft_ready),
    .afft_data(afft_data),
    .afft_last(afft_last),
    .cell_done(afft_cell_done)
  );

  rec_gather u_rec_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .slice_valid(slice_rec_valid),
    .slice_ready(slice_rec_ready),
    .slice_data(slice_rec_data),
    .vel_valid(vel_valid),
    .vel_ready(vel_ready),
    .vel_data(vel_data),
    .cell_done(vel_cell_done)
  );

endmodule
