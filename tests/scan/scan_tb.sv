`timescale 1ns / 1ps

// Scan shift and capture test of one level's stitched netlist
module scan_tb;

  `include "scan_params.svh"

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire [SCAN_PORTS-1:0] scan_out;
  wire [LONGEST-1:0] stage_value [CHAINS];

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // one pattern a chain, from a 32-bit xorshift stream
  bit [PATTERN_LENGTH-1:0] pattern [CHAINS];
  logic [LONGEST-1:0] captured [CHAINS];
  int errors = 0;

  function automatic bit [PATTERN_LENGTH-1:0] make_pattern(int chain);
    bit [31:0] state;
    bit [PATTERN_LENGTH-1:0] bits;
    state = 32'h1357_9bdf ^ (32'(chain + 1) * 32'h9e37_79b9);
    for (int i = 0; i < PATTERN_LENGTH; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      bits[i] = state[7];
    end
    return bits;
  endfunction

  task automatic miss(string message);
    if (errors < 10)
      $display("SCAN MISS %s", message);
    errors++;
  endtask

  // Every scan flop has only an inverting output, so a bit that has passed
  // n flops is inverted n times.
  initial begin
    int shifts;
    int known;
    int total;

    for (int c = 0; c < CHAINS; c++)
      pattern[c] = make_pattern(c);

    // shift: each bit leaves a chain exactly its length after it entered
    for (int k = 0; k <= PATTERN_LENGTH; k++) begin
      if (k > 0) begin
        @(negedge clk);
        #1;
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= CHAIN_STAGES[c] && scan_out[CHAIN_PORT[c]] !== (pattern[c][k - CHAIN_STAGES[c]] ^ 1'(CHAIN_STAGES[c] % 2)))
          miss($sformatf("shift: chain on port %0d gave %b in cycle %0d", CHAIN_PORT[c], scan_out[CHAIN_PORT[c]], k));
        if (k < PATTERN_LENGTH)
          scan_in[CHAIN_PORT[c]] = pattern[c][k];
      end
    end

    // every flop holds its own bit of the pattern, in the listed order
    shifts = PATTERN_LENGTH;
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < CHAIN_STAGES[c]; p++)
        if (stage_value[c][p] !== (pattern[c][shifts - 1 - p] ^ 1'((p + 1) % 2)))
          miss($sformatf("load: flop %0d of the chain on port %0d holds %b", p, CHAIN_PORT[c], stage_value[c][p]));
    $display("scan shift: %0d chains, %0d cycles, %0d misses", CHAINS, PATTERN_LENGTH, errors);

    // capture one functional cycle, falling-edge flops included
    scan_en = 1'b0;
    @(negedge clk);
    #1;
    scan_en = 1'b1;
    known = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      captured[c] = stage_value[c];
      for (int p = 0; p < CHAIN_STAGES[c]; p++) begin
        total++;
        if (!$isunknown(captured[c][p]))
          known++;
      end
    end

    // unload: the captured bits leave in chain order, none lost or repeated
    for (int m = 0; m < LONGEST; m++) begin
      if (m > 0) begin
        @(negedge clk);
        #1;
      end
      for (int c = 0; c < CHAINS; c++)
        if (m < CHAIN_STAGES[c] &&
            scan_out[CHAIN_PORT[c]] !== (captured[c][CHAIN_STAGES[c] - 1 - m] ^ 1'(m % 2)))
          miss($sformatf("unload: chain on port %0d gave %b for flop %0d", CHAIN_PORT[c], scan_out[CHAIN_PORT[c]],
                         CHAIN_STAGES[c] - 1 - m));
    end
    $display("scan capture: %0d of %0d captured bits known, %0d misses in all", known, total, errors);

    if (errors == 0 && known * 2 > total) begin
      $display("SCAN PASS");
    end else begin
      if (known * 2 <= total)
        $display("SCAN MISS capture: fewer than half the captured bits are known");
      $error("scan test failed");
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
