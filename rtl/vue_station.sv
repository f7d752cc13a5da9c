// Link station: one falling-edge register on a path between levels
module vue_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(negedge clk) begin
    q <= d;
  end

endmodule
