diff --git a/model/bin_model_pkg.sv b/model/bin_model_pkg.sv
index 40cdaef..a973c27 100644
--- a/model/bin_model_pkg.sv
+++ b/model/bin_model_pkg.sv
@@ -85,7 +85,7 @@ package bin_model_pkg;
 
   function automatic logic [255:0] state_word(bin_rect_t scissor, bin_rect_t rects[4],
                                               logic [3:0] enable, bit inclusive, int slot,
-                                              logic [4:0] reserved);
+                                              logic [4:0] modes);
     logic [255:0] word;
     word          = '0;
     word[47:0]    = pack_rect(scissor);
@@ -95,10 +95,15 @@ package bin_model_pkg;
     word[243:240] = enable;
     word[244]     = inclusive;
     word[250:245] = slot[5:0];
-    word[255:251] = reserved;
+    word[255:251] = modes;
     return word;
   endfunction
 
+  // Bit i set when rectangle i is inclusive
+  function automatic logic [3:0] rect_inclusive(logic [255:0] state);
+    return state[255] ? state[254:251] : {4{state[244]}};
+  endfunction
+
   // ==========================================================================
   // Tiles and lists
   // ==========================================================================
@@ -143,8 +148,10 @@ package bin_model_pkg;
     bin_rect_t  box;
     bin_rect_t  rects[4];
     logic [3:0] enable;
-    bit         inclusive;
+    logic [3:0] inclusive;
     bit         tested;
+    bit         limited;
+    bit         overlap;
     bit         keep;
     int         px0;
     int         py0;
@@ -158,8 +165,9 @@ package bin_model_pkg;
     end
 
     enable    = state[243:240];
-    inclusive = state[244];
+    inclusive = rect_inclusive(state);
     tested    = written && (enable != 4'b0000);
+    limited   = tested && (enable & inclusive) != 4'b0000;
     for (int r = 0; r < 4; r++) begin
       rects[r] = unpack_rect(state[48*(r+1) +: 48]);
     end
@@ -172,26 +180,30 @@ package bin_model_pkg;
         py1  = min2(box.y1, TILE_PIXELS * ty + TILE_PIXELS - 1);
         keep = 1'b1;
 
-        // Exclusive: one rectangle must hold all of the tile's part
-        if (tested && !inclusive) begin
+        // Exclusive: dropped when one rectangle holds all of the tile's part
+        if (tested) begin
           for (int r = 0; r < 4; r++) begin
-            if (enable[r] && px0 >= rects[r].x0 && px1 <= rects[r].x1 &&
+            if (enable[r] && !inclusive[r] && px0 >= rects[r].x0 && px1 <= rects[r].x1 &&
                 py0 >= rects[r].y0 && py1 <= rects[r].y1) begin
               keep = 1'b0;
             end
           end
         end
 
-        // Inclusive: some rectangle must overlap the tile's part. An empty
-        // rectangle whose edges cross inside the part passes the edge compares.
-        if (tested && inclusive) begin
-          keep = 1'b0;
+        // Inclusive: dropped unless some rectangle overlaps the tile's part.
+        // An empty rectangle whose edges cross inside the part passes the edge
+        // compares, and one that is enabled still counts as inclusive.
+        if (limited) begin
+          overlap = 1'b0;
           for (int r = 0; r < 4; r++) begin
-            if (enable[r] && !rect_empty(rects[r]) && px0 <= rects[r].x1 && px1 >= rects[r].x0 &&
-                py0 <= rects[r].y1 && py1 >= rects[r].y0) begin
-              keep = 1'b1;
+            if (enable[r] && inclusive[r] && !rect_empty(rects[r]) && px0 <= rects[r].x1 &&
+                px1 >= rects[r].x0 && py0 <= rects[r].y1 && py1 >= rects[r].y0) begin
+              overlap = 1'b1;
             end
           end
+          if (!overlap) begin
+            keep = 1'b0;
+          end
         end
 
         if (keep) begin
