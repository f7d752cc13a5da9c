--- a/rtl/vue_barrier.sv
+++ b/rtl/vue_barrier.sv
@@ -1,8 +1,10 @@
 // Group barrier. Launch writes from the hub queue up to two group colors.
 // A group starts when a launch is queued, every tile is idle and every tile
 // clock has run for two cycles: the configuration is committed in the same
-// edge, and ctl_start and bar_start pulse. The group completes once every
-// tile has pulsed sts_done and no halo word is left in a station.
+// edge, and ctl_start and bar_start pulse. A launch that is already queued
+// when a group completes starts in the next cycle without waiting for idle
+// tiles. The group completes once every tile has pulsed sts_done and no halo
+// word is left in a station.
 module vue_barrier
   import vue_pkg::*;
 (
@@ -31,7 +33,11 @@
 
   assign launch = cfgw_valid && cfgw_addr == CFG_ADDR_LAUNCH;
   assign launch_pending = queue_count != 2'd0;
-  assign commit = launch_pending && !running && &tile_idle && clocks_running;
+  // A launch queued by the time a group completes was taken at ingress while
+  // that group was outstanding, so no brick load lies between the two, and
+  // its own gradient beats may still be streaming into the tiles' rings,
+  // which holds sts_idle low. It starts in the cycle after done instead.
+  assign commit = launch_pending && !running && (&tile_idle || done) && clocks_running;
   assign finish = running && &(done_seen | tile_done) && !halo_pending;
 
   // launch queue, oldest color in bit 0
--- a/rtl/vue_hub_ingress.sv
+++ b/rtl/vue_hub_ingress.sv
@@ -257,7 +257,13 @@
     end
   end
 
-  assign color_value = cfgw_data[0];
+  // The packer takes the color from a register of its own, so that the
+  // register behind the cfgw_data[0] pin drives that pin alone.
+  always_ff @(posedge clk) begin
+    if (header_pop && take_gradient) begin
+      color_value <= head[0];
+    end
+  end
 
   // feed beats
   logic feed_clk;
--- a/rtl/vue_pkg.sv
+++ b/rtl/vue_pkg.sv
@@ -1,7 +1,7 @@
 package vue_pkg;
 
   // sizing
-  localparam int LANES = 1;
+  localparam int LANES = 2;
 
   // voxels and super-voxel
   localparam int VOXEL_W = 16;
