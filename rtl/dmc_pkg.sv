// Sizes, configuration map and twiddle table of the slice
package dmc_pkg;

  import dmc_cos_table_pkg::COS16;

  localparam int TWIDDLE_WIDTH = 10;

  // Cell layout
  localparam int BEATS = 96;
  localparam int BEAT_INDEX_WIDTH = 7;
  localparam int LANES = 8;
  localparam int BEATS_PER_TRANSMITTER = 4;
  localparam int TRANSMITTERS = 24;
  localparam int TRANSMITTER_WIDTH = 5;
  localparam int SAMPLE_WIDTH = 32;
  localparam int BEAT_WIDTH = LANES * SAMPLE_WIDTH;

  // Banks and slots
  localparam int BANKS = 3;
  localparam int SLOTS = 3;
  localparam int WORD_WIDTH = 128;
  localparam int BANK_ADDRESS_WIDTH = 8;
  localparam int ROW_WIDTH = 6;

  // Estimation
  localparam int PAIRS = 16;
  localparam int PAIR_INDEX_WIDTH = 4;
  localparam int HYPOTHESES = 8;
  localparam int HYPOTHESIS_WIDTH = 3;
  localparam int ELEMENT_WIDTH = 10;
  localparam int FIRE_TIME_WIDTH = 15;
  localparam int PHASE_WIDTH = 16;
  localparam int PRODUCT_WIDTH = 17;
  localparam int SCORE_WIDTH = 24;
  localparam int SEPARATION_SUM_WIDTH = 19;
  localparam int TABLE_INDEX_WIDTH = 10;

  // Configuration space
  localparam int CFG_ADDRESS_WIDTH = 8;
  localparam int CFG_DATA_WIDTH = 16;
  localparam logic [7:0] CFG_SLOT = 8'h00;
  localparam logic [7:0] CFG_PAIR = 8'h20;
  localparam logic [7:0] CFG_HYP_BASE = 8'h40;
  localparam logic [7:0] CFG_HYP_STEP = 8'h41;
  localparam logic [7:0] CFG_DOP_SCALE = 8'h42;

  // Record
  localparam int RECORD_WIDTH = 64;
  localparam int TAG_WIDTH = 16;
  localparam int DOPPLER_WIDTH = 7;

  typedef logic [TWIDDLE_WIDTH-1:0] table_t[256];

  // Quarter-wave table at TWIDDLE_WIDTH bits, read at r or at 256 - r
  function automatic table_t quarter_table(input bit mirrored);
    table_t result;
    for (int r = 0; r < 256; r++) begin
      logic [8:0] index;
      int value;
      index = mirrored ? 9'(256 - r) : 9'(r);
      value = (int'(COS16[index]) + 2 ** (15 - TWIDDLE_WIDTH)) >>> (16 - TWIDDLE_WIDTH);
      if (value > 2 ** (TWIDDLE_WIDTH - 1) - 1) begin
        value = 2 ** (TWIDDLE_WIDTH - 1) - 1;
      end
      result[r] = value[TWIDDLE_WIDTH-1:0];
    end
    return result;
  endfunction

  localparam table_t COS_NEAR = quarter_table(1'b0);
  localparam table_t COS_FAR = quarter_table(1'b1);

  // Bank and row of a 128-bit word of a cell
  function automatic logic [1:0] word_bank(input logic [7:0] word);
    return 2'(word % 8'd3);
  endfunction

  function automatic logic [ROW_WIDTH-1:0] word_row(input logic [7:0] word);
    return ROW_WIDTH'(word / 8'd3);
  endfunction

  function automatic logic [1:0] next_bank(input logic [1:0] bank);
    return (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  endfunction

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic slot_bit(input logic [SLOTS-1:0] flags, input logic [1:0] slot);
    logic result;
    result = 1'b0;
    for (int index = 0; index < SLOTS; index++) begin
      result |= flags[index] & (slot == 2'(index));
    end
    return result;
  endfunction

endpackage
