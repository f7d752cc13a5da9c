// Clock pin checks of the four tiles, bound into the testbench
module vue_tb_clocks;

  import vue_pkg::*;

  localparam int HOLD_EDGES = 5;

  logic [TILES-1:0] edge_seen = '0;
  logic [TILES-1:0] edges [int];
  int checked = 0;

  always @(posedge vue_tb.dut.u_tile0.clk) edge_seen[0] = 1'b1;
  always @(posedge vue_tb.dut.u_tile1.clk) edge_seen[1] = 1'b1;
  always @(posedge vue_tb.dut.u_tile2.clk) edge_seen[2] = 1'b1;
  always @(posedge vue_tb.dut.u_tile3.clk) edge_seen[3] = 1'b1;

  // A tile edge follows the clock's rising edge through its root gate, so
  // it is filed at the falling edge under the cycle that the bench counts.
  always @(negedge vue_tb.clk) begin
    edges[vue_tb.cycle] = edge_seen;
    edge_seen = '0;
  end

  function automatic logic [TILES-1:0] edges_at(int at);
    return edges.exists(at) ? edges[at] : '0;
  endfunction

  // For every packet that the bench checks against the root gates. After a
  // restart each tile must have had the whole hold up to its last edge, no
  // edge after it, and its first edge two cycles after the header.
  always @(negedge vue_tb.clk) begin
    if (vue_tb.probes_checked != checked) begin
      int header;
      int last_edge;
      checked = vue_tb.probes_checked;
      header = vue_tb.probe_header;
      last_edge = vue_tb.probe_last_edge;
      for (int k = 0; k < TILES; k++) begin
        if (header + 1 <= last_edge) begin
          if (!edges_at(header + 1)[k])
            vue_tb.fail($sformatf("tile %0d got no edge in the cycle after the header of probe %0d", k, checked));
        end else begin
          for (int at = last_edge - HOLD_EDGES; at <= last_edge; at++)
            if (!edges_at(at)[k])
              vue_tb.fail($sformatf("tile %0d got no edge %0d cycles before its last edge, before probe %0d", k,
                                    last_edge - at, checked));
          for (int at = last_edge + 1; at <= header + 1; at++)
            if (edges_at(at)[k])
              vue_tb.fail($sformatf("tile %0d got an edge %0d cycles after its last edge, before probe %0d", k,
                                    at - last_edge, checked));
          if (!edges_at(header + 2)[k])
            vue_tb.fail($sformatf("tile %0d did not restart two cycles after the header of probe %0d", k, checked));
        end
      end
    end
  end

endmodule

bind vue_tb vue_tb_clocks u_clocks ();
