diff --git a/tb/bin_tb_tests.svh b/tb/bin_tb_tests.svh
index 22fe456..f11d062 100644
--- a/tb/bin_tb_tests.svh
+++ b/tb/bin_tb_tests.svh
@@ -513,7 +513,7 @@
     endtask
 
     // ========================================================================
-    // slots: reserved bits, stream order on one slot, slots in use
+    // slots: bits 255:251, stream order on one slot, slots in use
     // ========================================================================
 
     task test_slots();
@@ -530,7 +530,7 @@
       random_boxes(6, 40);
       stream.flush();
 
-      // Every slot written with its reserved bits set
+      // Every slot written with some of bits 255:251 set
       for (int slot = 0; slot < SLOTS; slot++) begin
         word          = stream.random_state(slot, 60, 34);
         word[255:251] = (slot % 3 == 0) ? 5'b11111 : 5'(random.range(1, 31));
@@ -1388,3 +1388,431 @@
         l2.error_period    = 0;
       end
     endtask
+
+    // ========================================================================
+    // rect_modes: one discard mode per rectangle
+    // ========================================================================
+
+    logic [63:0] mode_masks [LISTS];
+    logic [63:0] mode_seen [LISTS];
+    int          mode_count;
+
+    function bin_rect_t offset_rect(int ox, int oy, int x0, int y0, int x1, int y1);
+      return make_rect(TILE_PIXELS * ox + x0, TILE_PIXELS * oy + y0, TILE_PIXELS * ox + x1, TILE_PIXELS * oy + y1);
+    endfunction
+
+    function string box_text(bin_rect_t box);
+      return $sformatf("(%0d,%0d)-(%0d,%0d)", box.x0, box.y0, box.x1, box.y1);
+    endfunction
+
+    // Kept tiles of a box as rows of 1 (kept) and 0 (dropped) from its
+    // top-left tile, worked out by hand from Interface, section 4.3. The model
+    // must keep the same tiles, and the frame's masks in the L2 are held to
+    // them as well.
+    function void expect_tiles(bin_rect_t box, int slot, logic [255:0] word, bit written, string pattern,
+                               string what);
+      bit expected [int];
+      int lists[$];
+      int columns;
+      int row;
+      int column;
+      bit fits;
+      bit agree;
+
+      columns = box.x1 / TILE_PIXELS - box.x0 / TILE_PIXELS + 1;
+      row     = 0;
+      column  = 0;
+      fits    = 1'b1;
+      for (int c = 0; c < pattern.len(); c++) begin
+        if (pattern[c] == "/") begin
+          fits &= column == columns;
+          row++;
+          column = 0;
+        end else begin
+          if (pattern[c] == "1") begin
+            expected[list_of_tile(box.x0 / TILE_PIXELS + column, box.y0 / TILE_PIXELS + row, model.width)] = 1'b1;
+          end
+          column++;
+        end
+      end
+      if (!fits || column != columns || row != box.y1 / TILE_PIXELS - box.y0 / TILE_PIXELS) begin
+        fail($sformatf("rect_modes, %s: pattern %s does not fit box %s", what, pattern, box_text(box)));
+      end
+
+      kept_lists(primitive_data(box, slot, 0), written, word, model.width, model.height, lists);
+      agree = lists.size() == expected.size();
+      foreach (lists[k]) begin
+        agree &= expected.exists(lists[k]);
+      end
+      if (!agree) begin
+        fail($sformatf("rect_modes, %s: model keeps %0d tiles of box %s, %0d expected (%s)",
+                       what, lists.size(), box_text(box), expected.size(), pattern));
+      end
+
+      if (mode_count >= BATCH_SIZE) begin
+        fail($sformatf("rect_modes, %s: more than one batch in a frame", what));
+      end
+      foreach (expected[l]) begin
+        mode_masks[l][mode_count] = 1'b1;
+      end
+      stream.add_primitive(box, slot);
+      mode_count++;
+    endfunction
+
+    // Ends the frame and reads the first entry of every list from the L2.
+    // Each frame is one batch, so a list holds at most that entry.
+    task finish_mode_frame(output int set);
+      logic [127:0] data;
+      logic [15:0]  strobe;
+      logic [63:0]  word;
+      set = model.frames_ended % 2;
+      stream.flush();
+      wait_held(set);
+      for (int l = 0; l < LISTS; l++) begin
+        mode_seen[l] = '0;
+        if (!memory.fetch(set, memory.sets[set].list_end_base + 8 * l, data, strobe)) begin
+          continue;
+        end
+        word = (l % 2 == 1) ? data[127:64] : data[63:0];
+        if (word[27:24] != 0 &&
+            memory.fetch(set, memory.sets[set].pool_base + 256 * longint'(l), data, strobe)) begin
+          mode_seen[l] = data[63:0];
+        end
+      end
+    endtask
+
+    task release_mode_frame(input int set);
+      release_set(set);
+      foreach (mode_masks[l]) begin
+        mode_masks[l] = '0;
+      end
+      mode_count = 0;
+    endtask
+
+    function string tile_text(int l);
+      int half;
+      int index;
+      half  = (int'(model.width) + 1) / 2;
+      index = l % 512;
+      return $sformatf("tile (%0d,%0d)", 2 * (index % half) + (l / 512) % 2, 2 * (index / half) + l / 1024);
+    endfunction
+
+    task check_mode_frame(input string what);
+      int set;
+      int shown;
+      finish_mode_frame(set);
+      shown = 0;
+      for (int l = 0; l < LISTS && shown < 8; l++) begin
+        if (mode_seen[l] != mode_masks[l]) begin
+          fail($sformatf("rect_modes, %s: %s binned with mask 0x%016h, 0x%016h expected",
+                         what, tile_text(l), mode_seen[l], mode_masks[l]));
+          shown++;
+        end
+      end
+      release_mode_frame(set);
+    endtask
+
+    // Rectangle r alone in one mode, with bit 244 and the other mode bits
+    // opposite. The other three are disabled: one over the whole box, one
+    // away from it, one empty.
+    function void single_rectangle(int ox, int oy, int r, bit inclusive, int slot);
+      bin_rect_t    rects[4];
+      bin_rect_t    box;
+      logic [3:0]   modes;
+      logic [255:0] word;
+      string        what;
+
+      box              = offset_rect(ox, oy, 0, 0, 159, 159);
+      rects[r]         = offset_rect(ox, oy, 42, 32, 127, 127);
+      rects[(r+1) % 4] = box;
+      rects[(r+2) % 4] = offset_rect(ox, oy, 200, 0, 210, 10);
+      rects[(r+3) % 4] = offset_rect(ox, oy, 90, 40, 70, 120);
+      modes            = inclusive ? 4'(1 << r) : ~4'(1 << r);
+      word             = state_word(screen_box(), rects, 4'(1 << r), !inclusive, slot, {1'b1, modes});
+      what             = $sformatf("rectangle %0d alone, %s, at tile (%0d,%0d)", r,
+                                   inclusive ? "inclusive" : "exclusive", ox, oy);
+      stream.state(word);
+
+      // Whole tiles, then small boxes inside, beside and across its left edge
+      expect_tiles(box, slot, word, 1'b1,
+                   inclusive ? "00000/01110/01110/01110/00000" : "11111/11001/11001/11001/11111", what);
+      expect_tiles(offset_rect(ox, oy, 44, 70, 52, 80), slot, word, 1'b1, inclusive ? "1" : "0", what);
+      expect_tiles(offset_rect(ox, oy, 33, 70, 40, 80), slot, word, 1'b1, inclusive ? "0" : "1", what);
+      expect_tiles(offset_rect(ox, oy, 38, 70, 46, 80), slot, word, 1'b1, "1", what);
+    endfunction
+
+    // Rectangles of the mixed scene by role: 0 exclusive over columns 1 and
+    // 2, 1 inclusive over most of the box, 2 and 3 exclusive halves of tile
+    // (3,0) to (3,1) that cover it only together
+    function bin_rect_t role_rect(int ox, int oy, int role);
+      case (role)
+        0:       return offset_rect(ox, oy, 32, 0, 95, 127);
+        1:       return offset_rect(ox, oy, 10, 10, 159, 80);
+        2:       return offset_rect(ox, oy, 96, 0, 111, 63);
+        default: return offset_rect(ox, oy, 112, 0, 127, 63);
+      endcase
+    endfunction
+
+    // One state word over the 6 by 4 tiles from (ox, oy), role r in rectangle
+    // (r + turn) mod 4. Small boxes: inside role 2 and across roles 2 and 3,
+    // both under role 1; beside role 1 and just inside it, in tile (0,0).
+    function void mixed_case(int ox, int oy, int turn, int slot, bin_rect_t roles[4], logic [3:0] enable,
+                             logic [3:0] inclusive, bit set_inclusive, bit per_rect, string tiles,
+                             string small_tiles, string what);
+      bin_rect_t    rects[4];
+      bin_rect_t    boxes[4];
+      logic [3:0]   rect_enable;
+      logic [3:0]   modes;
+      logic [255:0] word;
+
+      for (int r = 0; r < 4; r++) begin
+        rects[(r + turn) % 4]       = roles[r];
+        rect_enable[(r + turn) % 4] = enable[r];
+        modes[(r + turn) % 4]       = inclusive[r];
+      end
+      word = state_word(screen_box(), rects, rect_enable, set_inclusive, slot, {per_rect, modes});
+      what = $sformatf("%s, turn %0d, at tile (%0d,%0d)", what, turn, ox, oy);
+      stream.state(word);
+
+      boxes[0] = offset_rect(ox, oy, 98, 12, 105, 20);
+      boxes[1] = offset_rect(ox, oy, 106, 12, 118, 20);
+      boxes[2] = offset_rect(ox, oy, 1, 1, 8, 8);
+      boxes[3] = offset_rect(ox, oy, 5, 5, 12, 12);
+      expect_tiles(offset_rect(ox, oy, 0, 0, 191, 127), slot, word, 1'b1, tiles, what);
+      foreach (boxes[b]) begin
+        expect_tiles(boxes[b], slot, word, 1'b1, small_tiles.substr(b, b), what);
+      end
+    endfunction
+
+    function void mixed_scene(int ox, int oy, int turn, int part);
+      bin_rect_t roles[4];
+      bin_rect_t changed[4];
+      string     inclusive_tiles;
+      string     exclusive_tiles;
+
+      for (int r = 0; r < 4; r++) begin
+        roles[r] = role_rect(ox, oy, r);
+      end
+      inclusive_tiles = "111110/111110/111110/011000";
+      exclusive_tiles = "100111/100001/100111/100111";
+
+      // Modes per rectangle, and every rectangle in one mode either way
+      if (part == 0) begin
+        mixed_case(ox, oy, turn, 0, roles, 4'b1111, 4'b0010, turn % 2, 1'b1,
+                   "100110/100110/100110/000000", "0101", "mixed modes");
+        mixed_case(ox, oy, turn, 1, roles, 4'b1111, 4'b1111, 1'b0, 1'b1, inclusive_tiles, "1101",
+                   "all inclusive by bits 254:251");
+        mixed_case(ox, oy, turn, 2, roles, 4'b1111, 4'b0000, 1'b1, 1'b1, exclusive_tiles, "0011",
+                   "all exclusive by bits 254:251");
+        mixed_case(ox, oy, turn, 3, roles, 4'b1111, 4'(random.next()), 1'b1, 1'b0, inclusive_tiles, "1101",
+                   "frozen inclusive");
+        mixed_case(ox, oy, turn, 4, roles, 4'b1111, 4'(random.next()), 1'b0, 1'b0, exclusive_tiles, "0011",
+                   "frozen exclusive");
+        mixed_case(ox, oy, turn, 5, roles, 4'b1111, 4'b0000, 1'b1, 1'b0, inclusive_tiles, "1101",
+                   "frozen inclusive, bits 254:251 at 0");
+        mixed_case(ox, oy, turn, 6, roles, 4'b1111, 4'b1111, 1'b0, 1'b0, exclusive_tiles, "0011",
+                   "frozen exclusive, bits 254:251 at 1");
+        return;
+      end
+
+      // No rectangle enabled, with every mode bit set
+      mixed_case(ox, oy, turn, 7, roles, 4'b0000, 4'b1111, 1'b1, 1'b1,
+                 "111111/111111/111111/111111", "1111", "none enabled");
+
+      // Empty inclusive rectangles drop every tile, an empty exclusive one none
+      changed    = roles;
+      changed[1] = offset_rect(ox, oy, 100, 10, 60, 80);
+      mixed_case(ox, oy, turn, 8, changed, 4'b1111, 4'b0010, 1'b0, 1'b1,
+                 "000000/000000/000000/000000", "0000", "empty inclusive among exclusive");
+      changed[2] = offset_rect(ox, oy, 96, 50, 111, 20);
+      mixed_case(ox, oy, turn, 9, changed, 4'b0110, 4'b0110, 1'b0, 1'b1,
+                 "000000/000000/000000/000000", "0000", "only empty inclusive");
+      changed    = roles;
+      changed[0] = offset_rect(ox, oy, 90, 0, 40, 127);
+      mixed_case(ox, oy, turn, 10, changed, 4'b0001, 4'b1110, 1'b1, 1'b1,
+                 "111111/111111/111111/111111", "1111", "empty exclusive alone");
+
+      // Disabled rectangles whose mode bits differ from the enabled ones
+      mixed_case(ox, oy, turn, 11, roles, 4'b0001, 4'b1110, 1'b1, 1'b1,
+                 "100111/100111/100111/100111", "1111", "exclusive beside disabled inclusive");
+      mixed_case(ox, oy, turn, 12, roles, 4'b0010, 4'b0010, 1'b0, 1'b1,
+                 "111110/111110/111110/000000", "1101", "inclusive beside disabled exclusive");
+      mixed_case(ox, oy, turn, 13, roles, 4'b1101, 4'b0010, 1'b1, 1'b1,
+                 "100111/100111/100111/100111", "0111", "exclusive only, inclusive bit disabled");
+    endfunction
+
+    // A random word three ways, which must bin alike: bit 255 at 0 with
+    // random bits 254:251, bits 255:251 at 0, and bit 255 at 1 with every
+    // rectangle in bit 244's mode
+    function void mode_triples(int count);
+      logic [255:0] base;
+      logic [255:0] word;
+      bin_rect_t    box;
+      int           lists[3][$];
+      bit           agree;
+
+      for (int j = 0; j < count; j++) begin
+        base = stream.random_state(0, model.width, model.height);
+        box  = stream.random_box(model.width, model.height);
+        for (int v = 0; v < 3; v++) begin
+          word          = base;
+          word[250:245] = 6'(3 * j + v);
+          case (v)
+            0:       word[255:251] = {1'b0, 4'(random.next())};
+            1:       word[255:251] = 5'b00000;
+            default: word[255:251] = {1'b1, {4{base[244]}}};
+          endcase
+          kept_lists(primitive_data(box, 3 * j + v, 0), 1'b1, word, model.width, model.height, lists[v]);
+          stream.state(word);
+          stream.add_primitive(box, 3 * j + v);
+          mode_count++;
+        end
+        agree = lists[0].size() == lists[1].size() && lists[0].size() == lists[2].size();
+        for (int k = 0; agree && k < lists[0].size(); k++) begin
+          agree = lists[0][k] == lists[1][k] && lists[0][k] == lists[2][k];
+        end
+        if (!agree) begin
+          fail($sformatf("rect_modes: model keeps %0d, %0d and %0d tiles of box %s under one word three ways",
+                         lists[0].size(), lists[1].size(), lists[2].size(), box_text(box)));
+        end
+      end
+    endfunction
+
+    task check_triple_frame(input int count);
+      int          set;
+      int          shown;
+      logic [2:0]  bits;
+      finish_mode_frame(set);
+      shown = 0;
+      for (int l = 0; l < LISTS && shown < 8; l++) begin
+        for (int j = 0; j < count; j++) begin
+          bits = mode_seen[l][3 * j +: 3];
+          if (bits != 3'b000 && bits != 3'b111) begin
+            fail($sformatf("rect_modes: %s binned one word three ways as %03b (primitives %0d to %0d)",
+                           tile_text(l), bits, 3 * j, 3 * j + 2));
+            shown++;
+          end
+        end
+      end
+      release_mode_frame(set);
+    endtask
+
+    function string repeat_text(string text, int count);
+      string result;
+      result = "";
+      repeat (count) begin
+        result = {result, text};
+      end
+      return result;
+    endfunction
+
+    // Rectangle r alone in each mode on a screen 128 tiles wide or tall, at
+    // tiles 70 to 75 across the box, so that its tile range needs bit 5 of
+    // the local coordinates. Its near edge cuts tile 70.
+    task far_rectangles(input bit tall);
+      bin_rect_t    rects[4];
+      bin_rect_t    box;
+      logic [255:0] word;
+      string        inclusive_row;
+      string        exclusive_row;
+      string        what;
+
+      wait_quiet();
+      if (tall) begin
+        set_screen(8, 128);
+        box = make_rect(64, 0, 127, 4095);
+      end else begin
+        set_screen(128, 8);
+        box = make_rect(0, 64, 4095, 127);
+      end
+      inclusive_row = {repeat_text("0", 70), repeat_text("1", 6), repeat_text("0", 52)};
+      exclusive_row = {repeat_text("1", 71), repeat_text("0", 5), repeat_text("1", 52)};
+      for (int r = 0; r < 4; r++) begin
+        for (int inclusive = 0; inclusive < 2; inclusive++) begin
+          foreach (rects[i]) begin
+            rects[i] = make_rect(0, 0, 4095, 4095);
+          end
+          rects[r] = tall ? make_rect(0, 32 * 70 + 10, 4095, 32 * 76 - 1) : make_rect(32 * 70 + 10, 0, 32 * 76 - 1, 4095);
+          word     = state_word(screen_box(), rects, 4'(1 << r), inclusive == 0, 2 * r + inclusive,
+                                {1'b1, inclusive ? 4'(1 << r) : ~4'(1 << r)});
+          what     = $sformatf("rectangle %0d alone, %s, %s screen", r, inclusive ? "inclusive" : "exclusive",
+                               tall ? "tall" : "wide");
+          stream.state(word);
+          if (tall) begin
+            expect_tiles(box, 2 * r + inclusive, word, 1'b1,
+                         inclusive ? {repeat_text("00/", 70), repeat_text("11/", 6), repeat_text("00/", 51), "00"}
+                                   : {repeat_text("11/", 71), repeat_text("00/", 5), repeat_text("11/", 51), "11"},
+                         what);
+          end else begin
+            expect_tiles(box, 2 * r + inclusive, word, 1'b1,
+                         inclusive ? {inclusive_row, "/", inclusive_row} : {exclusive_row, "/", exclusive_row}, what);
+          end
+        end
+      end
+      check_mode_frame(tall ? "far rectangles, tall screen" : "far rectangles, wide screen");
+    endtask
+
+    task test_rect_modes();
+      int           origins [4][2];
+      bin_rect_t    box;
+      bin_rect_t    rects[4];
+      logic [255:0] word;
+      cycle_limit = 200000;
+      start(60, 34);
+      auto_release = 1'b0;
+      foreach (mode_masks[l]) begin
+        mode_masks[l] = '0;
+      end
+      mode_count = 0;
+      origins    = '{'{2, 2}, '{9, 2}, '{2, 9}, '{9, 9}};
+
+      // Each rectangle alone in each mode, at every tile parity
+      for (int half = 0; half < 2; half++) begin
+        for (int p = 0; p < 2; p++) begin
+          for (int r = 0; r < 4; r++) begin
+            single_rectangle(origins[2 * half + p][0], origins[2 * half + p][1], r, 1'b0, 8 * p + 2 * r);
+            single_rectangle(origins[2 * half + p][0], origins[2 * half + p][1], r, 1'b1, 8 * p + 2 * r + 1);
+          end
+        end
+        check_mode_frame($sformatf("single rectangles, frame %0d", half));
+      end
+
+      // Mixed scene at every parity, each rectangle in each role once
+      for (int o = 0; o < 4; o++) begin
+        for (int part = 0; part < 2; part++) begin
+          mixed_scene(origins[o][0] + 20, origins[o][1], o, part);
+          check_mode_frame($sformatf("mixed scene %0d part %0d", o, part));
+        end
+      end
+
+      // Random words with bit 255 at 0 bin as with bits 255:251 at 0
+      for (int frame = 0; frame < 2; frame++) begin
+        mode_triples(21);
+        check_triple_frame(21);
+      end
+
+      // Rectangles past local tile 31
+      far_rectangles(1'b0);
+      far_rectangles(1'b1);
+      wait_quiet();
+      set_screen(60, 34);
+
+      // Unwritten slot: a word that drops every tile, forgotten at rst_n
+      box = offset_rect(4, 20, 0, 0, 95, 63);
+      foreach (rects[r]) begin
+        rects[r] = offset_rect(4, 20, 40, 40, 20, 50);
+      end
+      word = state_word(screen_box(), rects, 4'b0001, 1'b0, 40, 5'b10001);
+      stream.state(word);
+      expect_tiles(box, 40, word, 1'b1, "000/000", "slot 40 written");
+      check_mode_frame("before rst_n");
+      wait_quiet();
+      pulse_rst_n(4);
+      wait_ready();
+      expect_tiles(box, 40, word, 1'b0, "111/111", "slot 40 unwritten since rst_n");
+      expect_tiles(offset_rect(5, 21, 0, 0, 95, 63), 63, '0, 1'b0, "111/111", "slot 63 never written");
+      check_mode_frame("after rst_n");
+
+      auto_release = 1'b1;
+      end_checks("rect_modes");
+    endtask
diff --git a/tb/binner_tb.sv b/tb/binner_tb.sv
index 464f624..596d619 100644
--- a/tb/binner_tb.sv
+++ b/tb/binner_tb.sv
@@ -4,10 +4,13 @@
 
 `timescale 1ns/1ps
 
-`include "model/bin_model_pkg.sv"
-`include "tb/bin_tb_pkg.sv"
-`include "tb/bin_tb_apb.sv"
-`include "tb/bin_tb_l2.sv"
+// Paths are relative to this file's folder rather than the project root, so
+// that a patched copy of the bench takes its own model and package and not the
+// frozen ones
+`include "../model/bin_model_pkg.sv"
+`include "bin_tb_pkg.sv"
+`include "bin_tb_apb.sv"
+`include "bin_tb_l2.sv"
 
 module binner_tb;
 
@@ -247,6 +250,7 @@ module binner_tb;
   bit              service_enable;
   bit              auto_release;
   longint unsigned cycle_limit;
+  longint unsigned cycle_base;
 
   // ==========================================================================
   // Geometry source and acceptance monitor
@@ -805,9 +809,9 @@ module binner_tb;
       clear_errors(6'h3F);
     endtask
 
-    `include "tb/bin_tb_tests.svh"
+    `include "bin_tb_tests.svh"
 
-    task run(input string name);
+    task run_one(input string name);
       case (name)
         "workload":     test_workload();
         "scattered":    test_scattered();
@@ -821,10 +825,26 @@ module binner_tb;
         "reset_apb":    test_reset_apb();
         "reset_both":   test_reset_both();
         "random":       test_random();
+        "rect_modes":   test_rect_modes();
         default:        fail($sformatf("unknown run %s", name));
       endcase
     endtask
 
+    // Names joined by commas run one after another in one simulation, each
+    // with its own cycle limit. The sign-off bench takes at most twelve runs,
+    // so a short run shares a simulation with another.
+    task run(input string names);
+      int first;
+      first = 0;
+      for (int i = 0; i <= names.len(); i++) begin
+        if (i == names.len() || names[i] == ",") begin
+          cycle_base = cycle;
+          run_one(names.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
+    endtask
+
   endclass
 
 
@@ -855,6 +875,7 @@ module binner_tb;
     service_enable = 1'b1;
     auto_release   = 1'b1;
     cycle_limit    = 400000;
+    cycle_base     = 0;
     startup_deadline = STARTUP_CYCLES + 3 + int'($ceil(430.0 / period_ns)) + 2;
     foreach (error_marks[b]) begin
       error_marks[b] = 0;
@@ -883,7 +904,7 @@ module binner_tb;
       $display("BENCH FAIL: run %s stopped after %0d failures", test_name, failures);
       $finish;
     end
-    if (cycle > cycle_limit) begin
+    if (cycle - cycle_base > cycle_limit) begin
       fail($sformatf("watchdog: run %s still going after %0d cycles; %0d beats accepted, %0d waiting, %0d frames to walk, sets held %0d%0d",
                      test_name, cycle, accepted_beats, stream.beats.size(), model.finished.size(),
                      memory.held[1], memory.held[0]));
