// A run walks the cell rectangle, range outer and Doppler inner, and deals
// cell n to slice n % 8 against that slice's credits. Beat addresses advance by
// one along a range row and jump by 96*128 to the next row, so no multiplier
// sits in the loop. Reads issued but not yet returned are held to 32, and cells
// started but not yet delivered on both output ports keep the run active.
module req_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [55:0] geometry,
  input  logic        replay_done,
  input  logic [7:0]  in_credit,
  input  logic        rsp_beat,
  input  logic        afft_cell_done,
  input  logic        vel_cell_done,
  output logic        cm_req_valid,
  input  logic        cm_req_ready,
  output logic [23:0] cm_req_addr,
  output logic        tag_push,
  output logic [2:0]  tag_slice,
  output logic [15:0] tag_cell,
  output logic        run_active,
  output logic        drained
);

  localparam int WINDOW = 32;
  localparam logic [23:0] ROW_STRIDE = 24'd12288;

  // Geometry fields
  logic [23:0] cube_base;
  logic [8:0]  range_first;
  logic [8:0]  range_last;
  logic [6:0]  doppler_first;
  logic [6:0]  doppler_last;

  assign cube_base = geometry[55:32];
  assign range_first = geometry[31:23];
  assign range_last = geometry[22:14];
  assign doppler_first = geometry[13:7];
  assign doppler_last = geometry[6:0];

  // Run set-up: first address in three steps, then the walk
  logic        setup_sum;
  logic        setup_base;
  logic        setup_check;
  logic [23:0] range_offset;
  logic [23:0] doppler_offset;
  logic [23:0] cell_offset;
  logic [23:0] base_held;
  logic        empty_run;
  logic        walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_sum <= 1'b0;
      setup_base <= 1'b0;
      setup_check <= 1'b0;
    end else begin
      setup_sum <= start;
      setup_base <= setup_sum;
      setup_check <= setup_base;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      range_offset <= {2'b0, range_first, 13'b0} + {3'b0, range_first, 12'b0};
      doppler_offset <= {11'b0, doppler_first, 6'b0} + {12'b0, doppler_first, 5'b0};
      base_held <= cube_base;
      empty_run <= (range_last < range_first) | (doppler_last < doppler_first);
    end
    if (setup_sum) begin
      cell_offset <= range_offset + doppler_offset;
    end
  end

  // Walk position
  logic        issue;
  logic        cell_start;
  logic        cell_end;
  logic [6:0]  beat;
  logic [6:0]  doppler;
  logic [8:0]  range_bin;
  logic [6:0]  doppler_stop;
  logic [8:0]  range_stop;
  logic [6:0]  doppler_restart;
  logic [23:0] beat_addr;
  logic [23:0] row_start;
  logic        doppler_at_last;
  logic        range_at_last;

  assign cell_start = issue & (beat == 7'd0);
  assign cell_end = issue & (beat == 7'd95);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 7'd0;
    end else if (cell_end) begin
      beat <= 7'd0;
    end else if (issue) begin
      beat <= beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      range_bin <= range_first;
      doppler <= doppler_first;
      doppler_restart <= doppler_first;
      doppler_stop <= doppler_last;
      range_stop <= range_last;
    end else if (cell_end && doppler_at_last) begin
      range_bin <= range_bin + 9'd1;
      doppler <= doppler_restart;
    end else if (cell_end) begin
      doppler <= doppler + 7'd1;
    end
  end

  assign doppler_at_last = doppler == doppler_stop;
  assign range_at_last = range_bin == range_stop;

  always_ff @(posedge clk) begin
    if (setup_base) begin
      row_start <= base_held + cell_offset;
    end else if (cell_end && doppler_at_last) begin
      row_start <= row_start + ROW_STRIDE;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_check) begin
      beat_addr <= row_start;
    end else if (cell_end && doppler_at_last) begin
      beat_addr <= row_start + ROW_STRIDE;
    end else if (issue) begin
      beat_addr <= beat_addr + 24'd1;
    end
  end

  // A presetn replay cancels the walk at the next cell boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (setup_check) begin
      walking <= ~empty_run;
    end else if (cell_end && doppler_at_last && range_at_last) begin
      walking <= 1'b0;
    end else if (beat == 7'd0 && !replay_done) begin
      walking <= 1'b0;
    end
  end

  // Credits, three per slice after reset. A credit is spent from the tag register, a cycle after its
  // cell starts, and the dealt slice's credit is read from a register. Both lag by a cycle, which is
  // safe because a slice is dealt again only 96 beats later, and keeps the credit logic off the
  // issue path.
  logic [7:0]      credit_pulse;
  logic [7:0]      credit_pulse_q;
  logic [7:0][1:0] credit;
  logic [7:0]      credit_ok;
  logic [7:0]      credit_spent;
  logic [2:0]      deal;
  logic            deal_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
      credit_pulse_q <= '0;
    end else begin
      credit_pulse <= in_credit;
      credit_pulse_q <= credit_pulse;
    end
  end

  assign credit_spent = tag_push ? 8'b1 << tag_slice : 8'b0;

  for (genvar s = 0; s < 8; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= 2'd3;
      end else if (credit_pulse_q[s] && !credit_spent[s]) begin
        credit[s] <= credit[s] + 2'd1;
      end else if (!credit_pulse_q[s] && credit_spent[s]) begin
        credit[s] <= credit[s] - 2'd1;
      end
    end
    assign credit_ok[s] = credit[s] != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal <= 3'd0;
      deal_ok <= 1'b0;
    end else begin
      if (cell_start) begin
        deal <= deal + 3'd1;
      end
      deal_ok <= credit_ok[deal];
    end
  end

  // Read window
  logic [5:0] reads_open;
  logic       window_ok;
  logic       out_ready;

  assign window_ok = reads_open < 6'(WINDOW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open <= '0;
    end else if (issue && !rsp_beat) begin
      reads_open <= reads_open + 6'd1;
    end else if (!issue && rsp_beat) begin
      reads_open <= reads_open - 6'd1;
    end
  end

  // Issue decision
  logic cell_ok;

  assign cell_ok = (beat != 7'd0) | (deal_ok & replay_done);
  assign issue = walking & out_ready & window_ok & cell_ok;

  skid_buffer #(
    .WIDTH(24)
  ) u_request (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(issue),
    .in_ready(out_ready),
    .in_data(beat_addr),
    .out_valid(cm_req_valid),
    .out_ready(cm_req_ready),
    .out_data(cm_req_addr)
  );

  // Tag of each cell for the return side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_push <= 1'b0;
    end else begin
      tag_push <= cell_start;
    end
  end

  always_ff @(posedge clk) begin
    if (cell_start) begin
      tag_slice <= deal;
      tag_cell <= {range_bin, doppler};
    end
  end

  // Cells in flight on each output port, counted from the tag register
  logic [5:0] afft_open;
  logic [5:0] vel_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      afft_open <= '0;
    end else if (tag_push && !afft_cell_done) begin
      afft_open <= afft_open + 6'd1;
    end else if (!tag_push && afft_cell_done) begin
      afft_open <= afft_open - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vel_open <= '0;
    end else if (tag_push && !vel_cell_done) begin
      vel_open <= vel_open + 6'd1;
    end else if (!tag_push && vel_cell_done) begin
      vel_open <= vel_open - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b1;
      run_active <= 1'b0;
    end else begin
      drained <= (beat == 7'd0) & ~cell_start & (afft_open == 6'd0) & (vel_open == 6'd0);
      run_active <= start | setup_sum | setup_base | setup_check | walking | (afft_open != 6'd0) | (vel_open != 6'd0);
    end
  end

endmodule
