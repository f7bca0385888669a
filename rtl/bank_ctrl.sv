// Three banks, write and read sequencing, slot bookkeeping and credits.
// A beat is written in the cycle in which in_stage presents it, its two words in two different banks.
// Reads take the banks only in cycles without a write. A read whose data the stalled rotator can't
// take is issued again in the same cycle, so the banks never need their output held and a stall
// costs no more cycles than it lasts.
module bank_ctrl
  import dmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        port_rst_n,
  input  logic                        rst_n,

  // Beats to write
  input  logic                        beat_valid,
  input  logic                        beat_last,
  input  logic [BEAT_INDEX_WIDTH-1:0] beat_index,
  input  logic [BEAT_WIDTH-1:0]       beat_data,
  output logic [1:0]                  write_slot,

  // Slot events
  input  logic                        estimate_valid,
  input  logic [1:0]                  estimate_slot,
  input  logic                        samples_done,
  input  logic                        record_done,
  input  logic [1:0]                  record_slot,
  output logic [SLOTS-1:0]            slot_waiting,
  output logic                        in_credit,

  // Reads towards the rotator
  input  logic                        twiddle_ready,
  input  logic [1:0]                  twiddle_slot,
  input  logic                        advance,
  output logic                        read_valid,
  output logic [BEAT_INDEX_WIDTH-1:0] read_beat,
  output logic [1:0]                  read_bank,
  output logic [WORD_WIDTH-1:0]       bank_data [BANKS]
);

  logic [SLOTS-1:0]            slot_written;
  logic [SLOTS-1:0]            slot_estimated;
  logic [SLOTS-1:0]            slot_read;
  logic [SLOTS-1:0]            slot_samples_out;
  logic [SLOTS-1:0]            slot_record_out;
  logic [SLOTS-1:0]            slot_free;
  logic [1:0]                  out_slot;

  logic [1:0]                  cursor_slot;
  logic [BEAT_INDEX_WIDTH-1:0] cursor_beat;
  logic [1:0]                  cursor_bank0;
  logic [ROW_WIDTH-1:0]        cursor_row0;
  logic [ROW_WIDTH-1:0]        cursor_row1;
  logic                        cursor_last;
  logic [1:0]                  issued_slot;
  logic [ROW_WIDTH-1:0]        issued_row0;
  logic [ROW_WIDTH-1:0]        issued_row1;
  logic                        drop;
  logic                        start_ready;
  logic                        fresh;
  logic                        rewind;
  logic                        issue;

  logic [7:0]                  write_word;
  logic [1:0]                  write_bank0;
  logic [1:0]                  write_bank1;
  logic [ROW_WIDTH-1:0]        write_row0;
  logic [ROW_WIDTH-1:0]        write_row1;
  logic [1:0]                  read_slot;
  logic [1:0]                  read_bank0;
  logic [1:0]                  read_bank1;
  logic [ROW_WIDTH-1:0]        read_row0;
  logic [ROW_WIDTH-1:0]        read_row1;

  // Word placement
  assign write_word = {beat_index, 1'b0};
  assign write_bank0 = word_bank(write_word);
  assign write_bank1 = word_bank(write_word + 8'd1);
  assign write_row0 = word_row(write_word);
  assign write_row1 = word_row(write_word + 8'd1);

  // Read issue. A read whose data the stalled rotator can't take is issued again at once from its
  // own registers (or, under a write, the cursor goes back to it), and a new beat is read only while
  // the rotator moves.
  assign drop = read_valid & ~advance;
  assign slot_waiting = slot_estimated & ~slot_read;
  assign start_ready = slot_bit(slot_written & slot_waiting, cursor_slot) & twiddle_ready
                     & (twiddle_slot == cursor_slot);
  assign fresh = advance & ~beat_valid & ((cursor_beat != '0) | start_ready);
  assign rewind = drop & beat_valid;
  assign issue = fresh | (drop & ~beat_valid);
  assign cursor_last = cursor_beat == BEAT_INDEX_WIDTH'(BEATS - 1);

  // The cursor keeps the bank and rows of its beat, stepped by two words a beat, so no division
  // stands in front of the bank addresses.
  assign read_slot = drop ? issued_slot : cursor_slot;
  assign read_bank0 = drop ? read_bank : cursor_bank0;
  assign read_bank1 = next_bank(read_bank0);
  assign read_row0 = drop ? issued_row0 : cursor_row0;
  assign read_row1 = drop ? issued_row1 : cursor_row1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_slot <= '0;
      cursor_beat <= '0;
      cursor_bank0 <= '0;
      cursor_row0 <= '0;
      cursor_row1 <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      if (rewind) begin
        cursor_slot <= issued_slot;
        cursor_beat <= read_beat;
        cursor_bank0 <= read_bank;
        cursor_row0 <= issued_row0;
        cursor_row1 <= issued_row1;
      end else if (fresh && cursor_last) begin
        cursor_slot <= next_slot(cursor_slot);
        cursor_beat <= '0;
        cursor_bank0 <= '0;
        cursor_row0 <= '0;
        cursor_row1 <= '0;
      end else if (fresh) begin
        cursor_beat <= cursor_beat + 1'b1;
        cursor_bank0 <= next_bank(next_bank(cursor_bank0));
        cursor_row0 <= cursor_row0 + ROW_WIDTH'(cursor_bank0 != 2'd0);
        cursor_row1 <= cursor_row1 + ROW_WIDTH'(next_bank(cursor_bank0) != 2'd0);
      end
    end
    if (fresh) begin
      issued_slot <= cursor_slot;
      read_beat <= cursor_beat;
      read_bank <= cursor_bank0;
      issued_row0 <= cursor_row0;
      issued_row1 <= cursor_row1;
    end
  end

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                          write_hit;
    logic                          read_hit;
    logic                          enable;
    logic [BANK_ADDRESS_WIDTH-1:0] address;
    logic [WORD_WIDTH-1:0]         write_data;

    assign write_hit = beat_valid & ((write_bank0 == 2'(bank)) | (write_bank1 == 2'(bank)));
    assign read_hit = issue & ((read_bank0 == 2'(bank)) | (read_bank1 == 2'(bank)));
    assign enable = write_hit | read_hit;

    always_comb begin
      if (beat_valid) begin
        address = {write_slot, (write_bank0 == 2'(bank)) ? write_row0 : write_row1};
      end else begin
        address = {read_slot, (read_bank0 == 2'(bank)) ? read_row0 : read_row1};
      end
    end

    assign write_data = (write_bank0 == 2'(bank)) ? beat_data[WORD_WIDTH-1:0] : beat_data[BEAT_WIDTH-1:WORD_WIDTH];

    dmc_bank_ram u_ram (
      .clk(clk),
      .enable(enable),
      .write(write_hit),
      .address(address),
      .write_data(write_data),
      .read_data(bank_data[bank])
    );
  end

  // Slot bookkeeping
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_free[slot] = slot_samples_out[slot] & slot_record_out[slot];

    always_ff @(posedge clk) begin
      if (!rst_n || slot_free[slot]) begin
        slot_written[slot] <= 1'b0;
        slot_estimated[slot] <= 1'b0;
        slot_read[slot] <= 1'b0;
        slot_samples_out[slot] <= 1'b0;
        slot_record_out[slot] <= 1'b0;
      end else begin
        if (beat_valid && beat_last && write_slot == 2'(slot)) begin
          slot_written[slot] <= 1'b1;
        end
        if (estimate_valid && estimate_slot == 2'(slot)) begin
          slot_estimated[slot] <= 1'b1;
        end
        if (fresh && cursor_last && cursor_slot == 2'(slot)) begin
          slot_read[slot] <= 1'b1;
        end
        if (samples_done && out_slot == 2'(slot)) begin
          slot_samples_out[slot] <= 1'b1;
        end
        if (record_done && record_slot == 2'(slot)) begin
          slot_record_out[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      out_slot <= '0;
    end else begin
      if (beat_valid && beat_last) begin
        write_slot <= next_slot(write_slot);
      end
      if (samples_done) begin
        out_slot <= next_slot(out_slot);
      end
    end
  end

  // in_credit takes rst_n straight from the port, as out_valid does.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= |slot_free;
    end
  end

endmodule
