// Root clock gate of one tile branch, with its enable register beside it
module vue_root_gate #(
  parameter int HOLD_CYCLES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic wake,
  input  logic scan_en,
  output logic enabled,
  output logic gated_clk
);

  logic [2:0] hold;

  // The hold counter starts full in reset, so the branch keeps running
  // while the reset travels to the tile and for one cycle after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 3'(HOLD_CYCLES);
      enabled <= 1'b1;
    end else begin
      if (wake) begin
        hold <= 3'(HOLD_CYCLES);
      end else if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end
      enabled <= wake || hold != 3'd0;
    end
  end

  vue_clock_gate u_gate (
    .clk        (clk),
    .enable     (enabled),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

endmodule
