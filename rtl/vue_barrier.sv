// Group barrier. Launch writes from the hub queue up to two group colors.
// A group starts when a launch is queued, every tile is idle and every tile
// clock has run for two cycles: the configuration is committed in the same
// edge, and ctl_start and bar_start pulse. The group completes once every
// tile has pulsed sts_done and no halo word is left in a station.
module vue_barrier
  import vue_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfgw_valid,
  input  logic [7:0]       cfgw_addr,
  input  logic [31:0]      cfgw_data,
  input  logic [TILES-1:0] tile_done,
  input  logic [TILES-1:0] tile_idle,
  input  logic             halo_pending,
  input  logic             clocks_running,
  output logic             commit,
  output logic             start,
  output logic             start_color,
  output logic             done,
  output logic             launch_pending
);

  logic [1:0]       queue_count;
  logic [1:0]       queue_color;
  logic             running;
  logic [TILES-1:0] done_seen;
  logic             launch;
  logic             finish;

  assign launch = cfgw_valid && cfgw_addr == CFG_ADDR_LAUNCH;
  assign launch_pending = queue_count != 2'd0;
  assign commit = launch_pending && !running && &tile_idle && clocks_running;
  assign finish = running && &(done_seen | tile_done) && !halo_pending;

  // launch queue, oldest color in bit 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(launch) - 2'(commit);
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      queue_color[0] <= queue_count == 2'd2 ? queue_color[1] : cfgw_data[0];
      queue_color[1] <= cfgw_data[0];
    end else if (launch) begin
      if (queue_count == 2'd0) begin
        queue_color[0] <= cfgw_data[0];
      end else begin
        queue_color[1] <= cfgw_data[0];
      end
    end
  end

  // group in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done_seen <= '0;
      start <= 1'b0;
      done <= 1'b0;
    end else begin
      start <= commit;
      done <= finish;
      if (commit) begin
        running <= 1'b1;
        done_seen <= '0;
      end else if (finish) begin
        running <= 1'b0;
      end else begin
        done_seen <= done_seen | tile_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      start_color <= queue_color[0];
    end
  end

  // The hub sends at most two launches ahead of completion.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(launch && queue_count == 2'd2 && !commit));
    end
  end

endmodule
