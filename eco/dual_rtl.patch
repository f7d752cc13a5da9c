--- a/rtl/vue_pkg.sv
+++ b/rtl/vue_pkg.sv
@@ -1,7 +1,7 @@
 package vue_pkg;
 
   // sizing
-  localparam int LANES = 1;
+  localparam int LANES = 2;
 
   // voxels and super-voxel
   localparam int VOXEL_W = 16;
