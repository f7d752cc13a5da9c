// Huber weight of one neighbor: 256 when magnitude <= threshold, else ceil(256 * threshold / magnitude)
module vue_weight_divider #(
  parameter int STEPS_PER_STAGE = 2
) (
  input  logic clk,
  input  logic advance,
  input  logic [14:0] threshold,
  input  logic [14:0] magnitude,
  output logic [8:0] weight_base,
  output logic round_up
);

  localparam int STEPS = 8;
  localparam int STAGES = (STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;

  // When magnitude > threshold the quotient has exactly eight bits, so we start
  // from remainder = threshold and shift in zeros. Otherwise the divider runs on
  // garbage and the result is replaced by 256 at the end.
  logic [14:0] remainder_in [0:STEPS];
  logic [14:0] divisor_in [0:STEPS];
  logic [14:0] remainder_out [0:STEPS-1];
  logic [STEPS-1:0] quotient_bit;
  logic [STEPS-1:0] quotient;
  logic above;
  logic above_held [1:STAGES];
  logic inexact;

  assign remainder_in[0] = threshold;
  assign divisor_in[0] = magnitude;

  // restoring steps
  for (genvar i = 0; i < STEPS; i++) begin : step
    logic [15:0] doubled;
    logic [16:0] difference;

    assign doubled = {remainder_in[i], 1'b0};
    assign difference = {1'b0, doubled} - {2'b00, divisor_in[i]};
    assign quotient_bit[i] = ~difference[16];
    assign remainder_out[i] = quotient_bit[i] ? difference[14:0] : doubled[14:0];

    if (i < STEPS - 1 && (i + 1) % STEPS_PER_STAGE == 0) begin : boundary
      logic [14:0] remainder_held;
      logic [14:0] divisor_held;

      always_ff @(posedge clk) begin
        if (advance) begin
          remainder_held <= remainder_out[i];
          divisor_held <= divisor_in[i];
        end
      end

      assign remainder_in[i + 1] = remainder_held;
      assign divisor_in[i + 1] = divisor_held;
    end else begin : chain
      assign remainder_in[i + 1] = remainder_out[i];
      assign divisor_in[i + 1] = divisor_in[i];
    end
  end

  // quotient bits wait for the last stage
  for (genvar i = 0; i < STEPS; i++) begin : quotient_line
    localparam int DEPTH = STAGES - i / STEPS_PER_STAGE;
    logic [DEPTH-1:0] held;

    always_ff @(posedge clk) begin
      if (advance) begin
        held[0] <= quotient_bit[i];
        for (int k = 1; k < DEPTH; k++) begin
          held[k] <= held[k - 1];
        end
      end
    end

    assign quotient[STEPS - 1 - i] = held[DEPTH - 1];
  end

  // compare and round-up flag
  always_ff @(posedge clk) begin
    if (advance) begin
      above_held[1] <= magnitude > threshold;
      for (int s = 2; s <= STAGES; s++) begin
        above_held[s] <= above_held[s - 1];
      end
      inexact <= remainder_out[STEPS - 1] != 15'd0;
    end
  end

  // The weight is weight_base + round_up. The increment is left to the sum
  // that follows, where it costs one more carry-in rather than an adder.
  assign above = above_held[STAGES];
  assign weight_base = above ? {1'b0, quotient} : 9'd256;
  assign round_up = above & inexact;

endmodule
