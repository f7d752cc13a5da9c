// Reset fan-out: the hub's synchronized reset registered once more for the top and each tile
module vue_reset_fanout
  import vue_pkg::*;
(
  input  logic             clk,
  input  logic             rst_sync_n,
  output logic             top_rst_n,
  output logic [TILES-1:0] tile_rst_n
);

  always_ff @(posedge clk) begin
    top_rst_n <= rst_sync_n;
  end

  // one driver for each tile branch
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    always_ff @(posedge clk) begin
      tile_rst_n[k] <= rst_sync_n;
    end
  end

endmodule
