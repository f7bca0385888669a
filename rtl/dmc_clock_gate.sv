// Integrated clock gate of the kit, open while reset is asserted
module dmc_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // Synchronous resets must reach the gated registers, so reset opens the gate.
  logic cell_enable;

  assign cell_enable = enable | ~rst_n;

  ICGx2_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(cell_enable),
    .SE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
