// Velocity record of each slot, sent in cell order on rec_*
module rec_stage
  import dmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        port_rst_n,
  input  logic                        rst_n,

  // Record fields as they become known
  input  logic                        cell_start,
  input  logic [1:0]                  write_slot,
  input  logic [TAG_WIDTH-1:0]        cell_tag,
  input  logic                        select_valid,
  input  logic [1:0]                  select_slot,
  input  logic [HYPOTHESIS_WIDTH-1:0] winner,
  input  logic [PHASE_WIDTH-1:0]      winner_rate,
  input  logic                        velocity_valid,
  input  logic [1:0]                  velocity_slot,
  input  logic [PHASE_WIDTH-1:0]      velocity,
  output logic [PHASE_WIDTH-1:0]      slot_rate [SLOTS],

  // Port
  output logic                        rec_valid,
  input  logic                        rec_ready,
  output logic [RECORD_WIDTH-1:0]     rec_data,
  output logic                        record_done,
  output logic [1:0]                  record_slot
);

  logic [TAG_WIDTH-1:0]        slot_tag [SLOTS];
  logic [HYPOTHESIS_WIDTH-1:0] slot_winner [SLOTS];
  logic [PHASE_WIDTH-1:0]      slot_velocity [SLOTS];
  logic [SLOTS-1:0]            slot_ready;
  logic [1:0]                  send_slot;
  logic                        load;
  logic [RECORD_WIDTH-1:0]     record;

  // Fields of each slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (cell_start && write_slot == 2'(slot)) begin
        slot_tag[slot] <= cell_tag;
      end
      if (select_valid && select_slot == 2'(slot)) begin
        slot_winner[slot] <= winner;
        slot_rate[slot] <= winner_rate;
      end
      if (velocity_valid && velocity_slot == 2'(slot)) begin
        slot_velocity[slot] <= velocity;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_ready[slot] <= 1'b0;
      end else if (velocity_valid && velocity_slot == 2'(slot)) begin
        slot_ready[slot] <= 1'b1;
      end else if (load && send_slot == 2'(slot)) begin
        slot_ready[slot] <= 1'b0;
      end
    end
  end

  // Output register, loaded one cycle after the previous record left, so rec_ready only clears it
  assign load = ~rec_valid & slot_bit(slot_ready, send_slot);

  // rec_valid takes rst_n straight from the port, as out_valid does.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rec_valid <= 1'b0;
    end else if (rec_valid && rec_ready) begin
      rec_valid <= 1'b0;
    end else if (load) begin
      rec_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_slot <= '0;
      record_done <= 1'b0;
    end else begin
      record_done <= rec_valid & rec_ready;
      if (load) begin
        send_slot <= next_slot(send_slot);
      end
    end
    if (load) begin
      rec_data <= record;
      record_slot <= send_slot;
    end
  end

  always_comb begin
    record = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (send_slot == 2'(slot)) begin
        record = {slot_tag[slot], 13'd0, slot_winner[slot], slot_rate[slot], slot_velocity[slot]};
      end
    end
  end

endmodule
