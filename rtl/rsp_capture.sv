// cm_rsp_* go straight into flops at the pins, and the core reset is applied
// one stage later so nothing sits in front of them. Each return is counted
// into its cell, and the first beat of a cell pops the slice number and tag
// that req_seq pushed when it issued the cell. Beats reach the north row of
// slices through one register stage and the south row through two, and only
// the owner sees in_valid.
module rsp_capture (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cm_rsp_valid,
  input  logic [255:0]      cm_rsp_data,
  input  logic              tag_push,
  input  logic [2:0]        tag_slice,
  input  logic [15:0]       tag_cell,
  output logic              rsp_beat,
  output logic [7:0]        in_valid,
  output logic [1:0]        row_first,
  output logic [1:0][15:0]  row_cell,
  output logic [1:0][255:0] row_data
);

  // Pin registers, nothing in front
  logic         pin_valid;
  logic [255:0] pin_data;

  always_ff @(posedge clk) begin
    pin_valid <= cm_rsp_valid;
    pin_data <= cm_rsp_data;
  end

  // Tag queue, four entries
  logic [3:0][18:0] tag_entry;
  logic [1:0]       tag_write;
  logic [1:0]       tag_read;
  logic [2:0]       tag_count;
  logic             tag_pop;
  logic [2:0]       head_slice;
  logic [15:0]      head_cell;

  assign head_slice = tag_entry[tag_read][18:16];
  assign head_cell = tag_entry[tag_read][15:0];

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_entry[tag_write] <= {tag_slice, tag_cell};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
    end else begin
      if (tag_push) begin
        tag_write <= tag_write + 2'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 2'd1;
      end
      if (tag_push && !tag_pop) begin
        tag_count <= tag_count + 3'd1;
      end else if (!tag_push && tag_pop) begin
        tag_count <= tag_count - 3'd1;
      end
    end
  end

  // Beat count and owner
  logic       beat_valid;
  logic       first;
  logic [6:0] beat;
  logic [2:0] owner;
  logic [2:0] owner_now;
  logic [7:0] owner_valid;

  assign beat_valid = pin_valid & rst_n & ((beat != 7'd0) | (tag_count != 3'd0));
  assign first = beat == 7'd0;
  assign tag_pop = beat_valid & first;
  assign owner_now = first ? head_slice : owner;
  assign owner_valid = beat_valid ? 8'd1 << owner_now : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 7'd0;
    end else if (beat_valid && beat == 7'd95) begin
      beat <= 7'd0;
    end else if (beat_valid) begin
      beat <= beat + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_pop) begin
      owner <= head_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_beat <= 1'b0;
    end else begin
      rsp_beat <= pin_valid;
    end
  end

  // North row, one stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid[3:0] <= '0;
    end else begin
      in_valid[3:0] <= owner_valid[3:0];
    end
  end

  always_ff @(posedge clk) begin
    row_first[0] <= tag_pop;
    row_data[0] <= pin_data;
    if (tag_pop) begin
      row_cell[0] <= head_cell;
    end
  end

  // South row, two stages
  logic [3:0]   south_valid;
  logic         south_first;
  logic [15:0]  south_cell;
  logic [255:0] south_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= '0;
      in_valid[7:4] <= '0;
    end else begin
      south_valid <= owner_valid[7:4];
      in_valid[7:4] <= south_valid;
    end
  end

  always_ff @(posedge clk) begin
    south_first <= tag_pop;
    south_data <= pin_data;
    if (tag_pop) begin
      south_cell <= head_cell;
    end
    row_first[1] <= south_first;
    row_data[1] <= south_data;
    row_cell[1] <= south_cell;
  end

endmodule
