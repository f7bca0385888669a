// Residual phase of the winner's sum and the refined velocity.
// A 14-step vectoring CORDIC gives the residual, and a 30-step restoring divider spreads it over
// the mean separation. Each step takes two cycles (the shifts or the trial difference, then the
// sums), which keeps a barrel shift or a subtraction alone in its cycle. Neither is on the latency
// path, since the record leaves on its own port.
module residual_est
  import dmc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              select_valid,
  input  logic [1:0]                        select_slot,
  input  logic [HYPOTHESIS_WIDTH-1:0]       winner,
  input  logic [PHASE_WIDTH-1:0]            winner_rate,
  input  logic signed [SCORE_WIDTH-1:0]     winner_score,
  input  logic                              imag_done,
  input  logic signed [SCORE_WIDTH-1:0]     score [HYPOTHESES],
  input  logic [SEPARATION_SUM_WIDTH-1:0]   separation_sum,
  output logic                              velocity_valid,
  output logic [1:0]                        velocity_slot,
  output logic [PHASE_WIDTH-1:0]            velocity
);

  localparam int CORDIC_WIDTH = 27;
  localparam int CORDIC_STEPS = 14;
  localparam int NUMERATOR_WIDTH = 30;
  localparam int REMAINDER_WIDTH = SEPARATION_SUM_WIDTH + 1;
  localparam logic [PHASE_WIDTH-1:0] ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd0, 16'd0
  };

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    LOAD,
    DIVIDE,
    FINISH
  } phase_t;

  phase_t                              phase;
  logic                                have_select;
  logic                                have_imag;
  logic [HYPOTHESIS_WIDTH-1:0]         winner_held;
  logic [PHASE_WIDTH-1:0]              rate_held;
  logic signed [SCORE_WIDTH-1:0]       real_held;
  logic signed [SCORE_WIDTH-1:0]       imag_held;
  logic [1:0]                          slot_held;
  logic [4:0]                          step;

  logic signed [CORDIC_WIDTH-1:0]      x;
  logic signed [CORDIC_WIDTH-1:0]      y;
  logic [PHASE_WIDTH-1:0]              z;
  logic                                step_half;
  logic signed [CORDIC_WIDTH-1:0]      x_shifted;
  logic signed [CORDIC_WIDTH-1:0]      y_shifted;
  logic [PHASE_WIDTH-1:0]              angle;
  logic signed [CORDIC_WIDTH-1:0]      x_start;
  logic signed [CORDIC_WIDTH-1:0]      y_start;

  logic [NUMERATOR_WIDTH-1:0]          numerator;
  logic [SEPARATION_SUM_WIDTH-1:0]     remainder;
  logic [REMAINDER_WIDTH-1:0]          trial;
  logic [REMAINDER_WIDTH:0]            difference;
  logic [REMAINDER_WIDTH:0]            difference_held;
  logic [PHASE_WIDTH-1:0]              quotient;
  logic                                negative;
  logic [PHASE_WIDTH-1:0]              magnitude;

  // Inputs of one cell
  always_ff @(posedge clk) begin
    if (select_valid) begin
      winner_held <= winner;
      rate_held <= winner_rate;
      real_held <= winner_score;
      slot_held <= select_slot;
    end
    if (imag_done) begin
      imag_held <= score[winner_held];
    end
  end

  // CORDIC start
  assign x_start = CORDIC_WIDTH'(real_held);
  assign y_start = CORDIC_WIDTH'(imag_held);

  // Divider step
  assign magnitude = z[PHASE_WIDTH-1] ? -z : z;
  assign trial = {remainder, numerator[NUMERATOR_WIDTH-1]};
  assign difference = {1'b0, trial} - {2'b0, separation_sum};

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      have_select <= 1'b0;
      have_imag <= 1'b0;
      velocity_valid <= 1'b0;
    end else begin
      velocity_valid <= phase == FINISH;
      if (select_valid) begin
        have_select <= 1'b1;
      end
      if (imag_done) begin
        have_imag <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (have_select && have_imag) begin
            have_select <= 1'b0;
            have_imag <= 1'b0;
            phase <= ROTATE;
          end
        end
        ROTATE: begin
          if (step_half && step == 5'(CORDIC_STEPS - 1)) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= (separation_sum == '0) ? FINISH : DIVIDE;
        end
        DIVIDE: begin
          if (step_half && step == 5'(NUMERATOR_WIDTH - 1)) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        step <= '0;
        step_half <= 1'b0;
        if (x_start < 0) begin
          x <= -x_start;
          y <= -y_start;
          z <= 16'd32768;
        end else begin
          x <= x_start;
          y <= y_start;
          z <= '0;
        end
      end
      ROTATE: begin
        step_half <= ~step_half;
        if (!step_half) begin
          x_shifted <= x >>> step;
          y_shifted <= y >>> step;
          angle <= ANGLE[step[3:0]];
        end else begin
          step <= (step == 5'(CORDIC_STEPS - 1)) ? '0 : step + 1'b1;
          if (y >= 0) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + angle;
          end else begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - angle;
          end
        end
      end
      LOAD: begin
        numerator <= {magnitude, (NUMERATOR_WIDTH - PHASE_WIDTH)'(0)};
        negative <= z[PHASE_WIDTH-1];
        remainder <= '0;
        quotient <= '0;
      end
      DIVIDE: begin
        step_half <= ~step_half;
        if (!step_half) begin
          difference_held <= difference;
        end else begin
          step <= step + 1'b1;
          numerator <= {numerator[NUMERATOR_WIDTH-2:0], 1'b0};
          if (difference_held[REMAINDER_WIDTH]) begin
            remainder <= trial[SEPARATION_SUM_WIDTH-1:0];
            quotient <= {quotient[PHASE_WIDTH-2:0], 1'b0};
          end else begin
            remainder <= difference_held[SEPARATION_SUM_WIDTH-1:0];
            quotient <= {quotient[PHASE_WIDTH-2:0], 1'b1};
          end
        end
      end
      default: begin
        velocity <= negative ? rate_held - quotient : rate_held + quotient;
        velocity_slot <= slot_held;
      end
    endcase
  end

endmodule
