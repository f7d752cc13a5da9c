--- a/tb/vue_tb.sv
+++ b/tb/vue_tb.sv
@@ -697,6 +697,11 @@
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
