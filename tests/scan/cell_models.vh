// Functional models of the kit's scan flip-flop and clock gate for netlist simulation
//
// The netlist runs without delays, so a flop whose clock comes a few buffers later than its
// neighbour's could take the neighbour's new value on the same edge. These models give QN a
// small clock-to-output delay to rule that out, and an unknown clock edge makes QN unknown.

`define SCAN_FLOP(NAME, EDGE) \
module NAME (output reg QN, input D, input SE, input SI, input CLK); \
  reg previous; \
  always @(CLK) begin \
    if (previous === !EDGE && CLK === EDGE) \
      QN <= #0.02 ~(SE ? SI : D); \
    else if ((previous === !EDGE && CLK !== !EDGE) || (previous !== EDGE && CLK === EDGE)) \
      QN <= #0.02 1'bx; \
    previous = CLK; \
  end \
endmodule

`define CLOCK_GATE(NAME) \
module NAME (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) begin \
    if (CLK === 1'b0) \
      enable = ENA | SE; \
    else if (CLK !== 1'b1 && enable !== (ENA | SE)) \
      enable = 1'bx; \
  end \
  assign GCLK = CLK & enable; \
endmodule
