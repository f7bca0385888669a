// Output skid buffer, so that out_ready only loads registers
module out_stage
  import dmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  port_rst_n,
  input  logic                  rst_n,
  input  logic                  rotate_valid,
  input  logic                  rotate_last,
  input  logic [BEAT_WIDTH-1:0] rotate_data,
  output logic                  advance,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic                  out_last,
  output logic [BEAT_WIDTH-1:0] out_data,
  output logic                  samples_done
);

  logic                  skid_valid;
  logic                  skid_last;
  logic [BEAT_WIDTH-1:0] skid_data;
  logic                  push;
  logic                  out_free;

  assign advance = ~skid_valid;
  assign push = rotate_valid & ~skid_valid;
  assign out_free = out_ready | ~out_valid;

  // out_valid takes rst_n straight from the port, so that the port is quiet from the first edge of a
  // reset. The rest of the slice follows two cycles later, and it has been idle for many cycles when
  // rst_n rises, so out_valid stays low until then.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      samples_done <= 1'b0;
    end else begin
      samples_done <= out_valid & out_ready & out_last;
      if (out_free) begin
        out_last <= skid_valid ? skid_last : push & rotate_last;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
    if (out_free) begin
      out_data <= skid_valid ? skid_data : rotate_data;
    end
    if (!out_free && push) begin
      skid_last <= rotate_last;
      skid_data <= rotate_data;
    end
  end

endmodule
