--- a/tb/vue_tb.sv
+++ b/tb/vue_tb.sv
@@ -32,6 +32,10 @@
   // trickle parts of the stall run: stream seeds, groups in each
   localparam logic [31:0] TRICKLE_SEEDS [2] = '{32'd7, 32'd14};
   localparam int TRICKLE_GROUPS = 2;
+  // rounding part of the stall run: load seed, stream seed, out_ready share
+  localparam int ROUNDING_LOAD = 50;
+  localparam logic [31:0] ROUNDING_SEED = 32'd21;
+  localparam int ROUNDING_READY = 10;
 
   localparam int PATTERN_SMOOTH = 0;
   localparam int PATTERN_CORNER = 1;
@@ -697,6 +701,11 @@
     $display("workload: %0d groups in %0d cycles from the first gradient header to the last status beat", groups, span);
     $display("FIGURE group_cycles %0d", (span + groups - 1) / groups);
     $display("FIGURE lanes %0d", LANES);
+
+    // at most 1,960 lane cycles a group: 980 cycles with two lanes
+    if ((span + groups - 1) / groups * LANES > 1960)
+      fail($sformatf("%0d cycles a group with %0d lanes, against at most %0d", (span + groups - 1) / groups, LANES,
+                     1960 / LANES));
   endtask
 
   task automatic test_stalls();
@@ -772,6 +781,25 @@
       send_group(1'(TRICKLE_GROUPS % 2), GRADIENT_TYPICAL);
       wait_drained();
     end
+
+    // The lanes stop every few cycles while the round-up of the weights
+    // across planes decides many deltas. With T = 1 the corner load's last
+    // rows give weights of 86, 128 and 256, and with beta_xy = 0, beta_z = 255
+    // and the strong gradient a weight one off moves 256|N|/D by about 0.4.
+    begin_reset(1'b0);
+    send_load(PATTERN_CORNER, ROUNDING_LOAD);
+    end_reset();
+    wait_drained();
+    data_random = 32'h2545_f491 ^ ROUNDING_SEED * 32'h9e37_79b9;
+    ready_random = 32'h1b87_3593 ^ ROUNDING_SEED * 32'hc2b2_ae35;
+    send_config(CFG_ADDR_HUBER_T, 32'd1);
+    send_config(CFG_ADDR_BETA_XY, 32'd0);
+    send_config(CFG_ADDR_BETA_Z, 32'd255);
+    ready_percent = ROUNDING_READY;
+    send_group(1'b0, GRADIENT_STRONG);
+    send_group(1'b1, GRADIENT_STRONG);
+    wait_drained();
+    ready_percent = 100;
   endtask
 
   task automatic test_two_loads();
