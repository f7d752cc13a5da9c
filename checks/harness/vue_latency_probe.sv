`timescale 1ns / 1ps

// Runs the top-level testbench unchanged and measures, in rising edges, how
// long a boundary voxel takes from its write-back into the brick memory to
// the write into the neighbor's halo memory, and how long the group-complete
// status takes from the last halo write to its egress beat. Links carry
// words in order at a fixed latency, so issues and arrivals are paired first
// in, first out on each link.
module vue_latency_probe;

  vue_tb bench ();

  localparam int TILES = 4;
  localparam int LINK_X = 0;
  localparam int LINK_Y = 1;

  // write-back of a boundary plane, and halo words taken by each tile
  logic [TILES-1:0] send_up;
  logic [TILES-1:0] send_down;
  logic [TILES-1:0] arrive_x;
  logic [TILES-1:0] arrive_y;

  assign send_up[0] = bench.dut.u_tile0.u_merge.send_up;
  assign send_up[1] = bench.dut.u_tile1.u_merge.send_up;
  assign send_up[2] = bench.dut.u_tile2.u_merge.send_up;
  assign send_up[3] = bench.dut.u_tile3.u_merge.send_up;
  assign send_down[0] = bench.dut.u_tile0.u_merge.send_down;
  assign send_down[1] = bench.dut.u_tile1.u_merge.send_down;
  assign send_down[2] = bench.dut.u_tile2.u_merge.send_down;
  assign send_down[3] = bench.dut.u_tile3.u_merge.send_down;
  assign arrive_x[0] = bench.dut.u_tile0.lkx_valid_q;
  assign arrive_x[1] = bench.dut.u_tile1.lkx_valid_q;
  assign arrive_x[2] = bench.dut.u_tile2.lkx_valid_q;
  assign arrive_x[3] = bench.dut.u_tile3.lkx_valid_q;
  assign arrive_y[0] = bench.dut.u_tile0.lky_valid_q;
  assign arrive_y[1] = bench.dut.u_tile1.lky_valid_q;
  assign arrive_y[2] = bench.dut.u_tile2.lky_valid_q;
  assign arrive_y[3] = bench.dut.u_tile3.lky_valid_q;

  int edges = 0;
  int issued [2 * TILES][$];
  int halo_words = 0;
  int halo_worst = -1;
  int unmatched = 0;
  int last_halo_edge = -1;
  int statuses = 0;
  int status_worst = -1;

  // Tiles 1 and 2 share the column link, every other pair an across link.
  function automatic int link_between(int from, int to);
    return (from + to == 3 && from != 0 && to != 0) ? LINK_Y : LINK_X;
  endfunction

  task automatic arrive(int tile, int link);
    int latency;
    if (issued[2 * tile + link].size() == 0) begin
      unmatched++;
      return;
    end
    latency = edges - issued[2 * tile + link].pop_front();
    halo_words++;
    if (latency > halo_worst)
      halo_worst = latency;
    last_halo_edge = edges;
  endtask

  // A level that reads 1 at a rising edge is the value that the memories and
  // registers capture at that edge.
  always @(posedge bench.clk) begin
    edges++;
    if (!bench.rst_n) begin
      for (int q = 0; q < 2 * TILES; q++)
        issued[q].delete();
      last_halo_edge = -1;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        if (arrive_x[k])
          arrive(k, LINK_X);
        if (arrive_y[k])
          arrive(k, LINK_Y);
      end
      for (int k = 0; k < TILES; k++) begin
        if (send_up[k])
          issued[2 * (k + 1) + link_between(k, k + 1)].push_back(edges);
        if (send_down[k])
          issued[2 * (k - 1) + link_between(k, k - 1)].push_back(edges);
      end
      if (bench.dut.status_leaving && bench.dut.ready_held && last_halo_edge >= 0) begin
        statuses++;
        if (edges - last_halo_edge > status_worst)
          status_worst = edges - last_halo_edge;
      end
    end
  end

  final begin
    $display("LATENCY halo_words %0d worst %0d unmatched %0d", halo_words, halo_worst, unmatched);
    $display("LATENCY statuses %0d worst %0d", statuses, status_worst);
  end

endmodule
