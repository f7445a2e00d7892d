diff --git a/rtl/slice/bin_footprint.sv b/rtl/slice/bin_footprint.sv
index d228568..86a42b3 100644
--- a/rtl/slice/bin_footprint.sv
+++ b/rtl/slice/bin_footprint.sv
@@ -16,7 +16,8 @@ module bin_footprint #(
   input  logic [5:0]   word_index,
   input  logic [47:0]  word_box,
   input  logic         word_state_ok,
-  input  logic [244:0] word_state,
+  input  logic [243:0] word_state,
+  input  logic [3:0]   word_rect_inclusive,
   output logic         word_take,
   input  logic         range_take,
   output logic         range_valid,
@@ -32,6 +33,8 @@ module bin_footprint #(
   output logic [8:0]   range_row_base,
   output logic         range_test,
   output logic         range_inclusive,
+  output logic [3:1]   range_rect_inclusive,
+  output logic         range_inclusive_test,
   output logic [3:0]   range_rect_enable,
   output logic [31:0]  range_rect_x_lo,
   output logic [31:0]  range_rect_x_hi,
@@ -88,10 +91,16 @@ module bin_footprint #(
   logic [191:0] clip_rects;
   logic [3:0]   clip_enable;
   logic         clip_inclusive;
+  logic [3:1]   clip_rect_inclusive;
+  logic         clip_mixed;
+  logic         clip_first_pass;
   logic         clip_test;
   logic [6:0]   clip_y_lo;
   logic         advance_clip;
   logic         advance_range;
+  logic         word_any_inclusive;
+  logic         word_mixed;
+  logic [3:0]   rect_load;
 
   logic [11:0] box_x0;
   logic [11:0] box_y0;
@@ -132,30 +141,44 @@ module bin_footprint #(
   assign scissor_row = local_low(scissor_y0, slice_y ? 6'd0 : 6'd32);
   assign first_row   = (scissor_row > box_row) ? scissor_row : box_row;
 
+  // Rectangle modes. A set that enables rectangles of both modes takes two
+  // passes through the rectangle logic, which works in one mode at a time:
+  // first in the mode opposite to rectangle 0's, then in rectangle 0's.
+  assign word_any_inclusive = |(word_state[243:240] & word_rect_inclusive);
+  assign word_mixed         = word_state_ok & word_any_inclusive & (|(word_state[243:240] & ~word_rect_inclusive));
+
   // Stage advance
   assign advance_range = ~range_valid | range_take;
-  assign advance_clip  = ~clip_valid | advance_range;
+  assign advance_clip  = ~clip_valid | (advance_range & ~clip_first_pass);
   assign word_take     = advance_clip & word_valid;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      clip_valid <= 1'b0;
+      clip_valid      <= 1'b0;
+      clip_first_pass <= 1'b0;
     end else if (advance_clip) begin
-      clip_valid <= word_valid;
+      clip_valid      <= word_valid;
+      clip_first_pass <= word_valid & word_mixed;
+    end else if (advance_range) begin
+      clip_first_pass <= 1'b0;
     end
   end
 
   always_ff @(posedge clk) begin
     if (advance_clip) begin
-      clip_prim      <= word_prim;
-      clip_close     <= word_close;
-      clip_index     <= word_index;
-      clip_box       <= {bottom, right, top, left};
-      clip_rects     <= word_state[239:48];
-      clip_enable    <= word_state[243:240];
-      clip_inclusive <= word_state[244];
-      clip_test      <= word_state_ok & (|word_state[243:240]);
-      clip_y_lo      <= first_row[6:0];
+      clip_prim           <= word_prim;
+      clip_close          <= word_close;
+      clip_index          <= word_index;
+      clip_box            <= {bottom, right, top, left};
+      clip_rects          <= word_state[239:48];
+      clip_enable         <= word_state[243:240];
+      clip_inclusive      <= word_mixed ? ~word_rect_inclusive[0] : word_any_inclusive;
+      clip_rect_inclusive <= word_rect_inclusive[3:1];
+      clip_mixed          <= word_mixed;
+      clip_test           <= word_state_ok & (|word_state[243:240]);
+      clip_y_lo           <= first_row[6:0];
+    end else if (advance_range && clip_first_pass) begin
+      clip_inclusive      <= ~clip_inclusive;
     end
   end
 
@@ -254,29 +277,42 @@ module bin_footprint #(
     if (!rst_n) begin
       range_valid <= 1'b0;
     end else if (advance_range) begin
-      range_valid <= clip_valid;
+      range_valid <= clip_valid & ~clip_first_pass;
     end
   end
 
+  // Rectangles 1 to 3 load only in the pass of their own mode. Rectangle 0
+  // loads in both, and the second pass, in its mode, is the one that stays.
+  assign rect_load[0] = 1'b1;
+  for (genvar k = 1; k < 4; k++) begin : g_rect_load
+    assign rect_load[k] = ~clip_mixed | (clip_rect_inclusive[k] == clip_inclusive);
+  end
+
   always_ff @(posedge clk) begin
     if (advance_range) begin
-      range_close       <= clip_close;
-      range_index       <= clip_index;
-      range_empty       <= empty;
-      range_one_group   <= empty | (single_x & single_y);
-      range_row_fits    <= single_x;
-      range_x_lo        <= x_lo;
-      range_x_hi        <= x_hi;
-      range_y_lo        <= y_lo;
-      range_y_hi        <= y_hi;
-      range_row_base    <= row_base;
-      range_test        <= clip_test;
-      range_inclusive   <= clip_inclusive;
-      range_rect_enable <= rect_enable;
-      range_rect_x_lo   <= rect_x_lo;
-      range_rect_x_hi   <= rect_x_hi;
-      range_rect_y_lo   <= rect_y_lo;
-      range_rect_y_hi   <= rect_y_hi;
+      range_close          <= clip_close;
+      range_index          <= clip_index;
+      range_empty          <= empty;
+      range_one_group      <= empty | (single_x & single_y);
+      range_row_fits       <= single_x;
+      range_x_lo           <= x_lo;
+      range_x_hi           <= x_hi;
+      range_y_lo           <= y_lo;
+      range_y_hi           <= y_hi;
+      range_row_base       <= row_base;
+      range_test           <= clip_test;
+      range_inclusive      <= clip_inclusive;
+      range_rect_inclusive <= clip_rect_inclusive;
+      range_inclusive_test <= clip_test & (|(clip_enable & {clip_rect_inclusive, clip_inclusive}));
+      for (int k = 0; k < 4; k++) begin
+        if (rect_load[k]) begin
+          range_rect_enable[k]      <= rect_enable[k];
+          range_rect_x_lo[8*k +: 8] <= rect_x_lo[8*k +: 8];
+          range_rect_x_hi[8*k +: 8] <= rect_x_hi[8*k +: 8];
+          range_rect_y_lo[8*k +: 8] <= rect_y_lo[8*k +: 8];
+          range_rect_y_hi[8*k +: 8] <= rect_y_hi[8*k +: 8];
+        end
+      end
     end
   end
 
diff --git a/rtl/slice/bin_slice.sv b/rtl/slice/bin_slice.sv
index 3f0a139..3d0f84d 100644
--- a/rtl/slice/bin_slice.sv
+++ b/rtl/slice/bin_slice.sv
@@ -56,28 +56,30 @@ module bin_slice #(
   logic [5:0]   word_index;
   logic [47:0]  word_box;
   logic         word_state_ok;
-  logic [244:0] word_state;
+  logic [243:0] word_state;
+  logic [3:0]   word_rect_inclusive;
 
   bin_slice_in u_in (
-    .clk            (clk),
-    .rst_n          (rst_n),
-    .scan_en        (scan_en),
-    .bcast_valid    (bcast_valid),
-    .bcast_prim     (bcast_prim),
-    .bcast_close    (bcast_close),
-    .bcast_index    (bcast_index),
-    .bcast_box      (bcast_box),
-    .bcast_state_ok (bcast_state_ok),
-    .bcast_state    (bcast_state[244:0]),
-    .bcast_credit   (bcast_credit),
-    .word_take      (word_take),
-    .word_valid     (word_valid),
-    .word_prim      (word_prim),
-    .word_close     (word_close),
-    .word_index     (word_index),
-    .word_box       (word_box),
-    .word_state_ok  (word_state_ok),
-    .word_state     (word_state)
+    .clk                 (clk),
+    .rst_n               (rst_n),
+    .scan_en             (scan_en),
+    .bcast_valid         (bcast_valid),
+    .bcast_prim          (bcast_prim),
+    .bcast_close         (bcast_close),
+    .bcast_index         (bcast_index),
+    .bcast_box           (bcast_box),
+    .bcast_state_ok      (bcast_state_ok),
+    .bcast_state         (bcast_state),
+    .bcast_credit        (bcast_credit),
+    .word_take           (word_take),
+    .word_valid          (word_valid),
+    .word_prim           (word_prim),
+    .word_close          (word_close),
+    .word_index          (word_index),
+    .word_box            (word_box),
+    .word_state_ok       (word_state_ok),
+    .word_state          (word_state),
+    .word_rect_inclusive (word_rect_inclusive)
   );
 
   // ==========================================================================
@@ -98,6 +100,8 @@ module bin_slice #(
   logic [8:0]  range_row_base;
   logic        range_test;
   logic        range_inclusive;
+  logic [3:1]  range_rect_inclusive;
+  logic        range_inclusive_test;
   logic [3:0]  range_rect_enable;
   logic [31:0] range_rect_x_lo;
   logic [31:0] range_rect_x_hi;
@@ -107,38 +111,41 @@ module bin_slice #(
   bin_footprint #(
     .TILES_PER_CYCLE (TILES_PER_CYCLE)
   ) u_footprint (
-    .clk               (clk),
-    .rst_n             (rst_n),
-    .cfg_width         (width),
-    .cfg_height        (height),
-    .cfg_slice         (slice),
-    .word_valid        (word_valid),
-    .word_prim         (word_prim),
-    .word_close        (word_close),
-    .word_index        (word_index),
-    .word_box          (word_box),
-    .word_state_ok     (word_state_ok),
-    .word_state        (word_state),
-    .word_take         (word_take),
-    .range_take        (range_take),
-    .range_valid       (range_valid),
-    .range_close       (range_close),
-    .range_index       (range_index),
-    .range_empty       (range_empty),
-    .range_one_group   (range_one_group),
-    .range_row_fits    (range_row_fits),
-    .range_x_lo        (range_x_lo),
-    .range_x_hi        (range_x_hi),
-    .range_y_lo        (range_y_lo),
-    .range_y_hi        (range_y_hi),
-    .range_row_base    (range_row_base),
-    .range_test        (range_test),
-    .range_inclusive   (range_inclusive),
-    .range_rect_enable (range_rect_enable),
-    .range_rect_x_lo   (range_rect_x_lo),
-    .range_rect_x_hi   (range_rect_x_hi),
-    .range_rect_y_lo   (range_rect_y_lo),
-    .range_rect_y_hi   (range_rect_y_hi)
+    .clk                  (clk),
+    .rst_n                (rst_n),
+    .cfg_width            (width),
+    .cfg_height           (height),
+    .cfg_slice            (slice),
+    .word_valid           (word_valid),
+    .word_prim            (word_prim),
+    .word_close           (word_close),
+    .word_index           (word_index),
+    .word_box             (word_box),
+    .word_state_ok        (word_state_ok),
+    .word_state           (word_state),
+    .word_rect_inclusive  (word_rect_inclusive),
+    .word_take            (word_take),
+    .range_take           (range_take),
+    .range_valid          (range_valid),
+    .range_close          (range_close),
+    .range_index          (range_index),
+    .range_empty          (range_empty),
+    .range_one_group      (range_one_group),
+    .range_row_fits       (range_row_fits),
+    .range_x_lo           (range_x_lo),
+    .range_x_hi           (range_x_hi),
+    .range_y_lo           (range_y_lo),
+    .range_y_hi           (range_y_hi),
+    .range_row_base       (range_row_base),
+    .range_test           (range_test),
+    .range_inclusive      (range_inclusive),
+    .range_rect_inclusive (range_rect_inclusive),
+    .range_inclusive_test (range_inclusive_test),
+    .range_rect_enable    (range_rect_enable),
+    .range_rect_x_lo      (range_rect_x_lo),
+    .range_rect_x_hi      (range_rect_x_hi),
+    .range_rect_y_lo      (range_rect_y_lo),
+    .range_rect_y_hi      (range_rect_y_hi)
   );
 
   // ==========================================================================
@@ -155,34 +162,36 @@ module bin_slice #(
   bin_tile_test #(
     .TILES_PER_CYCLE (TILES_PER_CYCLE)
   ) u_tile_test (
-    .clk               (clk),
-    .rst_n             (rst_n),
-    .cfg_width         (width),
-    .range_valid       (range_valid),
-    .range_close       (range_close),
-    .range_index       (range_index),
-    .range_empty       (range_empty),
-    .range_one_group   (range_one_group),
-    .range_row_fits    (range_row_fits),
-    .range_x_lo        (range_x_lo),
-    .range_x_hi        (range_x_hi),
-    .range_y_lo        (range_y_lo),
-    .range_y_hi        (range_y_hi),
-    .range_row_base    (range_row_base),
-    .range_test        (range_test),
-    .range_inclusive   (range_inclusive),
-    .range_rect_enable (range_rect_enable),
-    .range_rect_x_lo   (range_rect_x_lo),
-    .range_rect_x_hi   (range_rect_x_hi),
-    .range_rect_y_lo   (range_rect_y_lo),
-    .range_rect_y_hi   (range_rect_y_hi),
-    .range_take        (range_take),
-    .queue_valid       (queue_valid),
-    .queue_tile        (queue_tile),
-    .queue_close       (queue_close),
-    .queue_addr        (queue_addr),
-    .queue_bit         (queue_bit),
-    .queue_pop         (queue_pop)
+    .clk                  (clk),
+    .rst_n                (rst_n),
+    .cfg_width            (width),
+    .range_valid          (range_valid),
+    .range_close          (range_close),
+    .range_index          (range_index),
+    .range_empty          (range_empty),
+    .range_one_group      (range_one_group),
+    .range_row_fits       (range_row_fits),
+    .range_x_lo           (range_x_lo),
+    .range_x_hi           (range_x_hi),
+    .range_y_lo           (range_y_lo),
+    .range_y_hi           (range_y_hi),
+    .range_row_base       (range_row_base),
+    .range_test           (range_test),
+    .range_inclusive      (range_inclusive),
+    .range_rect_inclusive (range_rect_inclusive),
+    .range_inclusive_test (range_inclusive_test),
+    .range_rect_enable    (range_rect_enable),
+    .range_rect_x_lo      (range_rect_x_lo),
+    .range_rect_x_hi      (range_rect_x_hi),
+    .range_rect_y_lo      (range_rect_y_lo),
+    .range_rect_y_hi      (range_rect_y_hi),
+    .range_take           (range_take),
+    .queue_valid          (queue_valid),
+    .queue_tile           (queue_tile),
+    .queue_close          (queue_close),
+    .queue_addr           (queue_addr),
+    .queue_bit            (queue_bit),
+    .queue_pop            (queue_pop)
   );
 
   // ==========================================================================
diff --git a/rtl/slice/bin_slice_in.sv b/rtl/slice/bin_slice_in.sv
index eb5aa51..3fdce9a 100644
--- a/rtl/slice/bin_slice_in.sv
+++ b/rtl/slice/bin_slice_in.sv
@@ -12,7 +12,7 @@ module bin_slice_in (
   input  logic [5:0]   bcast_index,
   input  logic [47:0]  bcast_box,
   input  logic         bcast_state_ok,
-  input  logic [244:0] bcast_state,
+  input  logic [255:0] bcast_state,
   output logic         bcast_credit,
   input  logic         word_take,
   output logic         word_valid,
@@ -21,11 +21,12 @@ module bin_slice_in (
   output logic [5:0]   word_index,
   output logic [47:0]  word_box,
   output logic         word_state_ok,
-  output logic [244:0] word_state
+  output logic [243:0] word_state,
+  output logic [3:0]   word_rect_inclusive
 );
 
   // The slice input register holds the sixth word, so five entries follow it
-  localparam int WORD_BITS = 302;
+  localparam int WORD_BITS = 305;
   localparam int ENTRIES   = 5;
 
   // ==========================================================================
@@ -35,6 +36,11 @@ module bin_slice_in (
   logic                 input_clk;
   logic                 input_valid;
   logic [WORD_BITS-1:0] input_word;
+  logic [3:0]           rect_inclusive;
+
+  // Rectangle modes: bit 255 selects one mode per rectangle, else bit 244
+  // serves all four
+  assign rect_inclusive = bcast_state[255] ? bcast_state[254:251] : {4{bcast_state[244]}};
 
   bin_clock_gate u_gate_input (
     .clk         (clk),
@@ -44,7 +50,8 @@ module bin_slice_in (
   );
 
   always_ff @(posedge input_clk) begin
-    input_word <= {bcast_prim, bcast_close, bcast_index, bcast_box, bcast_state_ok, bcast_state};
+    input_word <= {rect_inclusive[3:1], bcast_prim, bcast_close, bcast_index, bcast_box, bcast_state_ok,
+                   rect_inclusive[0], bcast_state[243:0]};
   end
 
   // ==========================================================================
@@ -144,7 +151,9 @@ module bin_slice_in (
     end
   end
 
-  assign {word_prim, word_close, word_index, word_box, word_state_ok, word_state} =
-    queue_empty ? input_word : queue_word;
+  // Rectangle 0's mode takes the lane of the set's mode bit, so the frozen
+  // queue's flip-flops carry it unchanged
+  assign {word_rect_inclusive[3:1], word_prim, word_close, word_index, word_box, word_state_ok,
+          word_rect_inclusive[0], word_state} = queue_empty ? input_word : queue_word;
 
 endmodule
diff --git a/rtl/slice/bin_tile_test.sv b/rtl/slice/bin_tile_test.sv
index 9bc5a51..ae457af 100644
--- a/rtl/slice/bin_tile_test.sv
+++ b/rtl/slice/bin_tile_test.sv
@@ -21,6 +21,8 @@ module bin_tile_test #(
   input  logic [8:0]  range_row_base,
   input  logic        range_test,
   input  logic        range_inclusive,
+  input  logic [3:1]  range_rect_inclusive,
+  input  logic        range_inclusive_test,
   input  logic [3:0]  range_rect_enable,
   input  logic [31:0] range_rect_x_lo,
   input  logic [31:0] range_rect_x_hi,
@@ -107,9 +109,12 @@ module bin_tile_test #(
   // ==========================================================================
 
   logic [3:0]   rect_in_y;
+  logic [3:0]   rect_inclusive;
   logic [T-1:0] tile_kept;
   logic [8:0]   tile_index [T];
 
+  assign rect_inclusive = {range_rect_inclusive, range_inclusive};
+
   // Rows inside each rectangle
   for (genvar k = 0; k < 4; k++) begin : g_rect_y
     assign rect_in_y[k] = ($signed(group_y) >= $signed(range_rect_y_lo[8*k +: 8])) &
@@ -132,7 +137,10 @@ module bin_tile_test #(
                       ($signed(column) <= $signed({range_rect_x_hi[8*k+7], range_rect_x_hi[8*k +: 8]}));
     end
 
-    assign kept          = ~range_test | (range_inclusive ? (|hit) : ~(|hit));
+    // Kept inside some inclusive rectangle, if any is enabled, and inside no
+    // exclusive one
+    assign kept          = (~range_inclusive_test | (|(hit & rect_inclusive))) &
+                           (~range_test | ~(|(hit & ~rect_inclusive)));
     assign tile_kept[j]  = in_range & kept;
     assign tile_index[j] = group_base + 9'(group_x) + 9'(j);
   end
