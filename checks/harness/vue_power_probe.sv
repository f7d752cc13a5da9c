`timescale 1ns / 1ps

// Runs the top-level testbench unchanged and dumps the engine's activity in
// one window: +window=busy covers one whole group among back-to-back groups
// (from the first status beat to the second), +window=idle covers the engine
// configured and waiting at the barrier after the last group has drained.
// +window_cycles=N ends the busy window after N cycles instead.
module vue_power_probe;

  vue_tb bench ();

  localparam int BUSY_FIRST_STATUS = 1;
  localparam int BUSY_LAST_STATUS = 2;
  localparam int IDLE_SETTLE = 24;
  localparam int IDLE_CYCLES = 32;

  string window = "busy";
  string dump_file = "activity.vcd";
  int window_cycles = 0;
  int edges = 0;
  int start_edge = -1;
  int last_status_edge = -1;
  bit dumping = 1'b0;
  real start_ns = 0.0;

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("window_cycles=%d", window_cycles));
  end

  task automatic begin_window();
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    dumping = 1'b1;
    start_edge = edges;
    start_ns = $realtime;
  endtask

  task automatic end_window();
    $dumpflush;
    $display("POWER window %s from %0.3f ns to %0.3f ns, %0d cycles", window, start_ns, $realtime, edges - start_edge);
    $finish;
  endtask

  always @(posedge bench.clk) begin
    edges++;
    if (window == "busy") begin
      if (!dumping && bench.statuses_taken == BUSY_FIRST_STATUS)
        begin_window();
      else if (dumping && (bench.statuses_taken == BUSY_LAST_STATUS ||
                           window_cycles > 0 && edges == start_edge + window_cycles))
        end_window();
    end else begin
      if (bench.statuses_taken == bench.groups_sent && bench.groups_sent == 6 && last_status_edge < 0)
        last_status_edge = edges;
      if (!dumping && last_status_edge >= 0 && edges == last_status_edge + IDLE_SETTLE)
        begin_window();
      else if (dumping && edges == start_edge + IDLE_CYCLES)
        end_window();
    end
  end

  final begin
    if (!dumping)
      $display("POWER window %s never opened", window);
  end

endmodule
