// Quotient min(32768, floor(256 * magnitude / denominator)) by restoring division
module vue_solve_divider #(
  parameter int STEPS_PER_STAGE = 2
) (
  input  logic clk,
  input  logic advance,
  input  logic [25:0] magnitude,
  input  logic [24:0] denominator,
  output logic [14:0] quotient,
  output logic saturated,
  output logic zero_denominator
);

  localparam int STEPS = 15;
  localparam int STAGES = (STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;

  // The dividend is magnitude * 256. Its top 19 bits are the first partial
  // remainder, and the seven low bits of magnitude then eight zeros are
  // shifted in. The quotient reaches 32768 exactly when that first remainder
  // is not below the denominator, and the steps then run on garbage that the
  // saturation flag overrides.
  logic [24:0] remainder_in [0:STEPS];
  logic [24:0] divisor_in [0:STEPS];
  logic [6:0] low_in [0:STEPS];
  logic [24:0] remainder_out [0:STEPS-1];
  logic [STEPS-1:0] quotient_bit;
  logic saturated_held [1:STAGES];
  logic zero_held [1:STAGES];

  assign remainder_in[0] = {6'd0, magnitude[25:7]};
  assign divisor_in[0] = denominator;
  assign low_in[0] = magnitude[6:0];

  // restoring steps
  for (genvar i = 0; i < STEPS; i++) begin : step
    logic [25:0] shifted;
    logic [26:0] difference;

    if (i < 7) begin : dividend_bit
      assign shifted = {remainder_in[i], low_in[i][6 - i]};
    end else begin : zero_bit
      assign shifted = {remainder_in[i], 1'b0};
    end

    assign difference = {1'b0, shifted} - {2'b00, divisor_in[i]};
    assign quotient_bit[i] = ~difference[26];
    assign remainder_out[i] = quotient_bit[i] ? difference[24:0] : shifted[24:0];

    if (i < STEPS - 1 && (i + 1) % STEPS_PER_STAGE == 0) begin : boundary
      logic [24:0] remainder_held;
      logic [24:0] divisor_held;
      logic [6:0] low_held;

      always_ff @(posedge clk) begin
        if (advance) begin
          remainder_held <= remainder_out[i];
          divisor_held <= divisor_in[i];
          low_held <= low_in[i];
        end
      end

      assign remainder_in[i + 1] = remainder_held;
      assign divisor_in[i + 1] = divisor_held;
      assign low_in[i + 1] = low_held;
    end else begin : chain
      assign remainder_in[i + 1] = remainder_out[i];
      assign divisor_in[i + 1] = divisor_in[i];
      assign low_in[i + 1] = low_in[i];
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

  // special cases
  always_ff @(posedge clk) begin
    if (advance) begin
      saturated_held[1] <= {6'd0, magnitude[25:7]} >= denominator;
      zero_held[1] <= denominator == 25'd0;
      for (int s = 2; s <= STAGES; s++) begin
        saturated_held[s] <= saturated_held[s - 1];
        zero_held[s] <= zero_held[s - 1];
      end
    end
  end

  assign saturated = saturated_held[STAGES];
  assign zero_denominator = zero_held[STAGES];

endmodule
