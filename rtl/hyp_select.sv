// Largest real score of eight, lowest index on a tie, as a three-level registered tree
module hyp_select
  import dmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          sums_valid,
  input  logic [1:0]                    sums_slot,
  input  logic signed [SCORE_WIDTH-1:0] score [HYPOTHESES],
  input  logic [PHASE_WIDTH-1:0]        rate [HYPOTHESES],
  output logic                          select_valid,
  output logic [1:0]                    select_slot,
  output logic [HYPOTHESIS_WIDTH-1:0]   winner,
  output logic [PHASE_WIDTH-1:0]        winner_rate,
  output logic signed [SCORE_WIDTH-1:0] winner_score
);

  localparam int LEVELS = HYPOTHESIS_WIDTH;
  localparam int NODES = 2 * HYPOTHESES;

  // Heap order: node k has children 2k and 2k+1, and the leaves 8 to 15 are the scores.
  logic signed [SCORE_WIDTH-1:0] node_score [1:NODES-1];
  logic [HYPOTHESIS_WIDTH-1:0]   node_index [1:NODES-1];
  logic [LEVELS:1]               level_valid;
  logic [1:0]                    level_slot [LEVELS:1];

  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_leaf
    assign node_score[HYPOTHESES+h] = score[h];
    assign node_index[HYPOTHESES+h] = HYPOTHESIS_WIDTH'(h);
  end

  // Tree, the left (lower) index wins a tie
  for (genvar node = 1; node < HYPOTHESES; node++) begin : g_node
    logic take_right;

    assign take_right = node_score[2*node+1] > node_score[2*node];

    always_ff @(posedge clk) begin
      node_score[node] <= take_right ? node_score[2*node+1] : node_score[2*node];
      node_index[node] <= take_right ? node_index[2*node+1] : node_index[2*node];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= '0;
    end else begin
      level_valid <= {level_valid[LEVELS-1:1], sums_valid};
    end
    level_slot[1] <= sums_slot;
    for (int level = 2; level <= LEVELS; level++) begin
      level_slot[level] <= level_slot[level-1];
    end
  end

  // Rates are held for the whole cell, so the winner's is read after the tree.
  assign select_valid = level_valid[LEVELS];
  assign select_slot = level_slot[LEVELS];
  assign winner = node_index[1];
  assign winner_score = node_score[1];
  assign winner_rate = rate[winner];

endmodule
