`timescale 1ns / 1ps

// Four-state reset test: every control signal of the engine is known once
// the reset has been held for its minimum length
module xreset_tb;

  import vue_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [255:0] out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  vue_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  always #0.4715 clk = ~clk;

  int cycle = 0;
  int checked = 0;
  int unknown = 0;

  task automatic report(string name, string value);
    if (unknown < 20)
      $display("XRESET MISS %s is %s in cycle %0d", name, value, cycle);
    unknown++;
  endtask

  `define KNOWN(signal) \
    checked++; \
    if ($isunknown(signal)) \
      report(`"signal`", $sformatf("%b", signal));

  `define TILE_LINKS(tile) \
    `KNOWN(tile.clk) \
    `KNOWN(tile.rst_n) \
    `KNOWN(tile.feed_valid) \
    `KNOWN(tile.feed_ready) \
    `KNOWN(tile.dlt_valid) \
    `KNOWN(tile.dlt_ready) \
    `KNOWN(tile.sts_busy) \
    `KNOWN(tile.sts_done) \
    `KNOWN(tile.sts_idle) \
    `KNOWN(tile.ctl_start) \
    `KNOWN(tile.lkx_out_valid) \
    `KNOWN(tile.lky_out_valid) \
    `KNOWN(tile.lkx_in_valid) \
    `KNOWN(tile.lky_in_valid)

  task automatic check_controls();
    `KNOWN(in_ready)
    `KNOWN(out_valid)
    `KNOWN(dut.u_hub.rst_sync_n)
    `KNOWN(dut.u_hub.feed_valid)
    `KNOWN(dut.u_hub.feed_ready)
    `KNOWN(dut.u_hub.dlt_valid)
    `KNOWN(dut.u_hub.dlt_ready)
    `KNOWN(dut.u_hub.cfgw_valid)
    `KNOWN(dut.u_hub.bar_start)
    `KNOWN(dut.u_hub.bar_done)
    `KNOWN(dut.u_hub.gck_req)
    `KNOWN(dut.u_hub.gck_ack)
    `TILE_LINKS(dut.u_tile0)
    `TILE_LINKS(dut.u_tile1)
    `TILE_LINKS(dut.u_tile2)
    `TILE_LINKS(dut.u_tile3)
`ifdef XRESET_REVISION_CHECKS
    `XRESET_REVISION_CHECKS
`endif
  endtask

  task automatic run_checked(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      check_controls();
    end
  endtask

  task automatic offer(logic [255:0] beat);
    @(negedge clk);
    cycle++;
    in_valid = 1'b1;
    in_data = beat;
    do begin
      @(posedge clk);
      #0.1;
    end while (in_ready !== 1'b1);
    @(negedge clk);
    cycle++;
    in_valid = 1'b0;
    in_data = '0;
    check_controls();
  endtask

  // The design's checks read their own reset registers, which start unknown,
  // so they stay off until the reset has been held for its full length.
  initial begin
    logic [255:0] beat;

    $assertoff;
    repeat (RESET_CYCLES)
      @(negedge clk);
    cycle = RESET_CYCLES;
    check_controls();
    $asserton;
    rst_n = 1'b1;

    // idle, then a configuration write and an empty brick load
    run_checked(IDLE_CYCLES);
    beat = '0;
    beat[255:248] = PKT_CONFIG;
    beat[7:0] = CFG_ADDR_BETA_XY;
    beat[47:16] = 32'd20;
    offer(beat);
    beat = '0;
    beat[255:248] = PKT_BRICK;
    beat[2:0] = 3'd1;
    offer(beat);
    run_checked(IDLE_CYCLES);

    $display("xreset: %0d checks of control signals over %0d cycles, %0d unknown", checked, cycle, unknown);
    if (unknown == 0) begin
      $display("XRESET PASS");
    end else begin
      $error("control signals unknown after reset");
      $display("XRESET FAIL");
    end
    $finish;
  end

  initial begin
    #(2000.0);
    $error("watchdog");
    $display("XRESET FAIL");
    $finish;
  end

endmodule
