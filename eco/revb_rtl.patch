--- a/rtl/vue_hub_packer.sv
+++ b/rtl/vue_hub_packer.sv
@@ -2,6 +2,10 @@
 // deltas queued. After the 450th delta beat of a group the packer waits for
 // bar_done of that group and then forms the status beat, with the group
 // number and the color taken from the gradient headers in order.
+// Revision B: the status beat also carries, for every tile, the number of
+// the group's entries whose delta is not zero. They are counted from the
+// beat register in the cycle after each delta beat is packed, so the
+// counts read registers that revision A already has.
 module vue_hub_packer
   import vue_pkg::*;
 (
@@ -31,6 +35,11 @@
   logic       status_ready;
   logic       pack_delta;
   logic       pack_status;
+  logic       delta_packed;
+  logic [TILES-1:0][2:0]  moved_in_beat;
+  logic [TILES-1:0][10:0] moved_total;
+  logic [TILES-1:0][10:0] moved_count;
+  logic [255:0] status_beat;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -76,6 +85,52 @@
     end
   end
 
+  // changed-voxel counts of the group being packed, one per tile
+  // delta_packed: the beat register took a delta beat at the last edge, and
+  // holds it for this cycle at least. moved_total adds that beat's nonzero
+  // deltas to the count of the beats before it, so a status beat packed in
+  // the cycle right after the group's last delta beat still counts it. No
+  // delta of the next group is packed before the status beat, which clears
+  // the counts.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      delta_packed <= 1'b0;
+    end else begin
+      delta_packed <= pack_delta;
+    end
+  end
+
+  always_comb begin
+    for (int t = 0; t < TILES; t++) begin
+      moved_in_beat[t] = 3'd0;
+      for (int i = 0; i < 4; i++) begin
+        moved_in_beat[t] = moved_in_beat[t]
+          + 3'(delta_packed && beat_data[64*t + 16*i +: 16] != 16'd0);
+      end
+      moved_total[t] = moved_count[t] + 11'(moved_in_beat[t]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int t = 0; t < TILES; t++) begin
+      if (!rst_n || pack_status) begin
+        moved_count[t] <= 11'd0;
+      end else begin
+        moved_count[t] <= moved_total[t];
+      end
+    end
+  end
+
+  always_comb begin
+    status_beat = '0;
+    status_beat[15:0] = group_number;
+    status_beat[16] = colors[color_read];
+    for (int t = 0; t < TILES; t++) begin
+      status_beat[64*t + 32 +: 11] = moved_total[t];
+    end
+    status_beat[255:248] = STATUS_MARK;
+  end
+
   // colors of the outstanding groups, in header order
   always_ff @(posedge clk) begin
     if (color_push) begin
@@ -95,7 +150,7 @@
 
   always_ff @(posedge beat_clk) begin
     if (pack_status) begin
-      beat_data <= {STATUS_MARK, 231'd0, colors[color_read], group_number};
+      beat_data <= status_beat;
     end else begin
       beat_data <= word_data;
     end
