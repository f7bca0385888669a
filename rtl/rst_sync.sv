// Reset synchronizer with a registered, active-low output
module rst_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  dmc_sync #(
    .STAGES(STAGES)
  ) u_sync (
    .clk(clk),
    .d(rst_n_async),
    .q(synced_n)
  );

  // Test mode holds the reset released, so scan capture is not cleared by it.
  always_ff @(posedge clk) begin
    rst_n <= synced_n | test_mode;
  end

endmodule
