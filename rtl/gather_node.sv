// A gather node passes the cells of its four slices (columns FIRST_COLUMN and
// FIRST_COLUMN + 1, both rows) and those coming from upstream, in dealing
// order. Its turn steps through the slices of columns FIRST_COLUMN to 3 only,
// because cells from columns further down the chain never pass it, and it
// advances on every last beat taken. A skid buffer keeps every ready a register.
// A cell whose first beat is not there when its turn comes is taken START_HOLD cycles after that
// beat appears, which lets a node hide the longer paths of the cells behind it.
module gather_node #(
  parameter int WIDTH = 256,
  parameter int FIRST_COLUMN = 0,
  parameter int START_HOLD = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           local_valid,
  output logic [3:0]           local_ready,
  input  logic [3:0]           local_last,
  input  logic [3:0][WIDTH-1:0] local_data,
  input  logic                 up_valid,
  output logic                 up_ready,
  input  logic                 up_last,
  input  logic [WIDTH-1:0]     up_data,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 out_last,
  output logic [WIDTH-1:0]     out_data
);

  localparam logic [1:0] FIRST = 2'(FIRST_COLUMN);
  localparam logic HAS_UPSTREAM = FIRST_COLUMN == 0;

  // Turn over the slices that pass this node
  logic [2:0] turn;
  logic [2:0] turn_next;
  logic       next_is_up;
  logic [3:0] next_local;
  logic [3:0] take_local;
  logic       take_up;

  assign turn_next = (turn[1:0] == 2'd3) ? {~turn[2], FIRST} : turn + 3'd1;
  assign next_is_up = HAS_UPSTREAM & turn_next[1];
  assign next_local = next_is_up ? 4'b0 : 4'b1 << {turn_next[2], turn_next[0]};

  // Selected input
  logic             in_valid;
  logic             in_ready;
  logic             in_last;
  logic [WIDTH-1:0] in_data;
  logic             offer_valid;
  logic             offer_ready;

  always_comb begin
    in_valid = take_up & up_valid;
    in_last = take_up & up_last;
    in_data = {WIDTH{take_up}} & up_data;
    for (int k = 0; k < 4; k++) begin
      in_valid = in_valid | (take_local[k] & local_valid[k]);
      in_last = in_last | (take_local[k] & local_last[k]);
      in_data = in_data | ({WIDTH{take_local[k]}} & local_data[k]);
    end
  end

  assign local_ready = take_local & {4{offer_ready}};
  assign up_ready = take_up & offer_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= {1'b0, FIRST};
      take_local <= 4'b0001;
      take_up <= 1'b0;
    end else if (offer_valid && offer_ready && in_last) begin
      turn <= turn_next;
      take_local <= next_local;
      take_up <= next_is_up;
    end
  end

  // Start hold
  if (START_HOLD > 0) begin : g_hold
    localparam int HOLD_WIDTH = $clog2(START_HOLD + 1);

    logic                  cell_open;
    logic [HOLD_WIDTH-1:0] hold_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cell_open <= 1'b0;
        hold_count <= '0;
      end else begin
        if (offer_valid && offer_ready) begin
          cell_open <= ~in_last;
        end
        if (!cell_open && !in_valid) begin
          hold_count <= HOLD_WIDTH'(START_HOLD);
        end else if (hold_count != '0) begin
          hold_count <= hold_count - 1'b1;
        end
      end
    end

    assign offer_valid = in_valid & (hold_count == '0);
    assign offer_ready = in_ready & (hold_count == '0);
  end else begin : g_no_hold
    assign offer_valid = in_valid;
    assign offer_ready = in_ready;
  end

  skid_buffer #(
    .WIDTH(WIDTH + 1)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(offer_valid),
    .in_ready(in_ready),
    .in_data({in_last, in_data}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data({out_last, out_data})
  );

endmodule
