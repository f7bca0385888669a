// Twiddle of a phase rate times a firing time, three register stages.
// The product is formed as three partial products, one for each five bits of the firing time, and
// their sum gives the table index. The table stage gives the magnitudes of cosine and sine, and
// their signs come a cycle earlier, straight from the index, so that a reader can fold them into
// its other operand while the table is read.
module twiddle_lookup
  import dmc_pkg::*;
(
  input  logic                              clk,
  input  logic        [PHASE_WIDTH-1:0]     rate,
  input  logic        [FIRE_TIME_WIDTH-1:0] fire_time,
  output logic                              cosine_flip,
  output logic                              sine_flip,
  output logic        [TWIDDLE_WIDTH-2:0]   cosine_magnitude,
  output logic        [TWIDDLE_WIDTH-2:0]   sine_magnitude
);

  // Only bits 25:16 of rate * fire_time + 2**15 are kept as the table index, so the sum is formed
  // modulo 2**26 and in units of 2**CHUNK. The low CHUNK bits of the lowest partial product meet no
  // other term and are dropped first.
  localparam int CHUNK = 5;
  localparam int SUM_WIDTH = 26 - CHUNK;
  localparam int TOP_WIDTH = SUM_WIDTH - CHUNK;
  localparam int MAGNITUDE_WIDTH = TWIDDLE_WIDTH - 1;

  logic signed [PHASE_WIDTH-1:0]           signed_rate;
  logic signed [CHUNK:0]                   time_low;
  logic signed [CHUNK:0]                   time_middle;
  logic signed [FIRE_TIME_WIDTH-2*CHUNK:0] time_high;
  logic signed [PHASE_WIDTH+CHUNK:0]       low_product;
  logic signed [TOP_WIDTH-1:0]             low_part;
  logic signed [SUM_WIDTH-1:0]             middle_part;
  logic        [TOP_WIDTH-1:0]             high_part;
  logic        [SUM_WIDTH-1:0]             sum;
  logic        [TABLE_INDEX_WIDTH-1:0]     index;
  logic        [MAGNITUDE_WIDTH-1:0]       near;
  logic        [MAGNITUDE_WIDTH-1:0]       far;

  assign signed_rate = rate;
  assign time_low = {1'b0, fire_time[CHUNK-1:0]};
  assign time_middle = {1'b0, fire_time[2*CHUNK-1:CHUNK]};
  assign time_high = {1'b0, fire_time[FIRE_TIME_WIDTH-1:2*CHUNK]};
  assign low_product = signed_rate * time_low;

  // Partial products
  always_ff @(posedge clk) begin
    low_part <= TOP_WIDTH'(low_product >>> CHUNK);
    middle_part <= signed_rate * time_middle;
    high_part <= TOP_WIDTH'(signed_rate * time_high);
  end

  // Phase and table index
  assign sum = SUM_WIDTH'(low_part) + middle_part + {high_part, CHUNK'(0)} + SUM_WIDTH'(2 ** (15 - CHUNK));

  always_ff @(posedge clk) begin
    index <= TABLE_INDEX_WIDTH'(sum >> (SUM_WIDTH - TABLE_INDEX_WIDTH));
  end

  // Signs by quadrant
  assign cosine_flip = index[8] ^ index[9];
  assign sine_flip = index[9];

  // Table, the two reads swapped in odd quadrants
  assign near = MAGNITUDE_WIDTH'(COS_NEAR[index[7:0]]);
  assign far = MAGNITUDE_WIDTH'(COS_FAR[index[7:0]]);

  always_ff @(posedge clk) begin
    cosine_magnitude <= index[8] ? far : near;
    sine_magnitude <= index[8] ? near : far;
  end

endmodule
