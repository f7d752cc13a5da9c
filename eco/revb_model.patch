--- a/model/vue_model_pkg.sv
+++ b/model/vue_model_pkg.sv
@@ -48,6 +48,8 @@
     bit loaded [TILES][MEMORIES][WORDS];
     config_t settings;
     int groups_done;
+    // entries of the last group whose delta is not zero, by tile
+    int moved [TILES];
 
     // one group's gradient beats in, its egress beats out
     logic [BEAT_W-1:0] gradient [GRADIENT_BEATS];
@@ -167,6 +169,7 @@
 
       for (int t = 0; t < TILES; t++) begin
         entry = 0;
+        moved[t] = 0;
         for (int y = ROW_FIRST; y <= ROW_LAST; y++)
           for (int z = 0; z < PLANES; z++)
             for (int x = ROW_FIRST; x <= ROW_LAST; x++)
@@ -181,6 +184,8 @@
                 neighbor[5] = voxel(t, z + 1, x, y);
                 new_value = updated_voxel(old_value, neighbor, int'($signed(packed_entry[15:0])), int'(packed_entry[31:16]));
                 delta[t][entry] = 16'(new_value - old_value);
+                if (new_value != old_value)
+                  moved[t]++;
                 set_voxel(t, z, x, y, new_value);
                 entry++;
               end
@@ -205,6 +210,8 @@
       egress[DELTA_BEATS][255:248] = STATUS_MARK;
       egress[DELTA_BEATS][16] = color;
       egress[DELTA_BEATS][15:0] = 16'(groups_done);
+      for (int t = 0; t < TILES; t++)
+        egress[DELTA_BEATS][64 * t + 32 +: 11] = 11'(moved[t]);
       groups_done++;
     endfunction
 
