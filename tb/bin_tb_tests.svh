// ============================================================================
// bin_tb_tests.svh  Runs of the binner bench
// ============================================================================

    // ========================================================================
    // Stream helpers
    // ========================================================================

    function bin_rect_t screen_box();
      return make_rect(0, 0, TILE_PIXELS * int'(model.width) - 1, TILE_PIXELS * int'(model.height) - 1);
    endfunction

    function bin_rect_t whole_range();
      return make_rect(0, 0, 4095, 4095);
    endfunction

    // Small box wholly inside tile (tx, ty)
    function bin_rect_t tile_box(int tx, int ty);
      int x0;
      int y0;
      x0 = TILE_PIXELS * tx + random.range(0, 24);
      y0 = TILE_PIXELS * ty + random.range(0, 24);
      return make_rect(x0, y0, x0 + random.range(0, 7), y0 + random.range(0, 7));
    endfunction

    function bin_rect_t empty_box();
      int x0;
      x0 = random.range(1, 1900);
      return make_rect(x0, random.range(0, 1000), x0 - random.range(1, 40), random.range(0, 1079));
    endfunction

    function logic [255:0] rect_state(int slot, bin_rect_t scissor, bin_rect_t r0, bin_rect_t r1,
                                      bin_rect_t r2, bin_rect_t r3, logic [3:0] enable,
                                      bit inclusive);
      bin_rect_t rects[4];
      rects[0] = r0;
      rects[1] = r1;
      rects[2] = r2;
      rects[3] = r3;
      return state_word(scissor, rects, enable, inclusive, slot, 5'b00000);
    endfunction

    function logic [255:0] scissor_state(int slot, bin_rect_t scissor);
      bin_rect_t none;
      none = make_rect(0, 0, 0, 0);
      return rect_state(slot, scissor, none, none, none, none, 4'b0000, 1'b0);
    endfunction

    function void plain_states(int first, int count);
      for (int s = first; s < first + count; s++) begin
        stream.plain_state(s, model.width, model.height);
      end
    endfunction

    function void random_boxes(int count, int slot);
      for (int i = 0; i < count; i++) begin
        stream.add_primitive(stream.random_box(model.width, model.height), slot);
      end
    endfunction

    // Accepted primitives per microsecond between two primitive indices
    function real primitive_rate(int first, int last);
      real times[$];
      foreach (beat_kinds[i]) begin
        if (beat_kinds[i] == KIND_PRIMITIVE) begin
          times.push_back(beat_times[i]);
        end
      end
      if (last >= times.size() || last <= first || times[last] <= times[first]) begin
        fail($sformatf("rate window %0d to %0d over %0d primitives", first, last, times.size()));
        return 0.0;
      end
      return real'(last - first) * 1000.0 / (times[last] - times[first]);
    endfunction

    function void clear_records();
      beat_times.delete();
      beat_kinds.delete();
      beat_cycles.delete();
    endfunction

    // Cycles from the acceptance of the first of a frame's boxes, alone in
    // their frame, to the first entry write of the slowest slice
    task frame_latency(input bin_rect_t boxes[$], input int slot, output int cycles);
      longint unsigned first [4];
      bit              seen [4];
      longint unsigned slowest;
      int              slice;
      wait_quiet();
      clear_records();
      l2.entry_cycles.delete();
      l2.entry_lists.delete();
      record_beats      = 1'b1;
      l2.record_entries = 1'b1;
      foreach (boxes[i]) begin
        stream.add_primitive(boxes[i], slot);
      end
      stream.flush();
      wait_sent();
      wait_checked();
      record_beats      = 1'b0;
      l2.record_entries = 1'b0;

      foreach (seen[s]) begin
        seen[s] = 1'b0;
      end
      foreach (l2.entry_lists[i]) begin
        slice = l2.entry_lists[i] / 512;
        if (!seen[slice]) begin
          seen[slice]  = 1'b1;
          first[slice] = l2.entry_cycles[i];
        end
      end
      slowest = 0;
      cycles  = -1;
      foreach (seen[s]) begin
        if (!seen[s]) begin
          fail($sformatf("timed frame: no entry written for slice %0d", s));
          return;
        end
        if (first[s] > slowest) begin
          slowest = first[s];
        end
      end
      cycles = int'(slowest - beat_cycles[0]);
    endtask

    task entry_latency(input bin_rect_t box, input int count, input int slot, output int cycles);
      bin_rect_t boxes[$];
      repeat (count) begin
        boxes.push_back(box);
      end
      frame_latency(boxes, slot, cycles);
    endtask

    // Within a tenth of the figure that the slice rates give
    function void check_figure(string name, int measured, int expected);
      $display("FIGURE %s %0d", name, measured);
      note($sformatf("%s: %0d cycles measured, %0d expected", name, measured, expected));
      if (measured * 10 < expected * 9 || measured * 10 > expected * 11) begin
        fail($sformatf("%s is %0d cycles, expected about %0d", name, measured, expected));
      end
    endfunction

    // Accepted beats do not grow over a window while beats are offered
    task expect_stalled(input int cycles, input string what);
      longint unsigned earlier;
      earlier = accepted_beats;
      wait_cycles(cycles);
      if (accepted_beats != earlier || stream.beats.size() == 0) begin
        fail($sformatf("%s: geometry stream not stalled (%0d beats taken, %0d waiting)",
                       what, accepted_beats - earlier, stream.beats.size()));
      end
    endtask

    task wait_held(input int set);
      while (!memory.held[set]) begin
        @(posedge clk);
      end
    endtask

    task wait_accepted(input longint unsigned count);
      while (accepted_beats < count) begin
        @(posedge clk);
      end
    endtask

    // ========================================================================
    // workload: sustained mesh of small triangles
    // ========================================================================

    function logic [255:0] workload_state(int slot);
      bin_rect_t none;
      none = make_rect(0, 0, 0, 0);
      case (slot % 4)
        1:       return rect_state(slot, screen_box(), make_rect(0, 960, 1919, 1079), none, none, none,
                                   4'b0001, 1'b0);
        2:       return rect_state(slot, make_rect(0, 0, 1919, 1023), make_rect(64, 32, 1855, 1047), none,
                                   none, none, 4'b0001, 1'b1);
        default: return scissor_state(slot, screen_box());
      endcase
    endfunction

    // Bursts of one-tile primitives from idle, at fixed and random spacings.
    // Each burst stays in the open batch, so no buffer swap holds a slice,
    // and every credit is back well within the pause after it.
    task idle_bursts();
      stream.plain_state(0, 60, 34);
      wait_quiet();
      for (int spacing = 0; spacing <= 5; spacing++) begin
        source_hold        = (spacing < 5) ? spacing : 0;
        source_gap_percent = (spacing < 5) ? 0 : 50;
        burst_words        = 0;
        burst_armed        = 1'b1;
        repeat (10) begin
          stream.add_primitive(tile_box(random.range(0, 59), random.range(0, 33)), 0);
        end
        wait_sent();
        burst_armed = 1'b0;
        wait_cycles(300);
      end
      source_hold        = 0;
      source_gap_percent = 0;
      stream.flush();
      wait_quiet();
    endtask

    task test_workload();
      int  primitives;
      real rate;
      cycle_limit = 200000;
      primitives  = 16000;
      start(60, 34);
      idle_bursts();
      record_beats = 1'b1;
      for (int part = 0; part < 8; part++) begin
        stream.state(workload_state(part % 4));
        stream.mesh(primitives / 8, part % 4, 60, 34);
      end
      stream.flush();
      stream.mesh(1500, 0, 60, 34);
      stream.flush();
      end_checks("workload");
      rate = primitive_rate(primitives / 10, primitives * 9 / 10);
      $display("FIGURE prim_rate_mps %0.1f", rate);
      if (rate < 1000.0 / (2.0 * period_ns)) begin
        fail($sformatf("mesh rate %0.1f M/s is below one primitive every two cycles", rate));
      end
    endtask

    // ========================================================================
    // scattered: 8x8 triangles that share no tiles
    // ========================================================================

    task test_scattered();
      int  primitives;
      real rate;
      cycle_limit = 200000;
      primitives  = 6400;
      start(60, 34);
      stream.plain_state(0, 60, 34);
      record_beats = 1'b1;
      stream.scattered(primitives, 0, 60, 34);
      stream.flush();
      end_checks("scattered");
      rate = primitive_rate(primitives / 10, primitives * 9 / 10);
      $display("FIGURE scattered_rate_mps %0.1f", rate);
    endtask

    // ========================================================================
    // large: large and heavily discarded primitives, screen edges
    // ========================================================================

    // Binning times at 60 by 34 tiles, less the latency of a primitive with
    // one tile in each slice, from entry writes of frames of their own
    task binning_times();
      bin_rect_t none;
      bin_rect_t full;
      int        base;
      int        alone;
      int        pair;
      int        discarded;
      int        tiles;
      int        row_groups;
      int        first_rate;
      none = make_rect(0, 0, 0, 0);
      full = make_rect(0, 0, 1919, 1079);

      // Slot 1 drops all rows but the first of each slice
      stream.plain_state(0, 60, 34);
      stream.state(rect_state(1, screen_box(), make_rect(0, 64, 1919, 1079), none, none, none, 4'b0001, 1'b0));
      entry_latency(make_rect(0, 0, 63, 63), 1, 0, base);
      entry_latency(full, 1, 0, alone);
      entry_latency(full, 2, 0, pair);
      entry_latency(full, 1, 1, discarded);
      note($sformatf("one tile in each slice: %0d cycles to the last slice's first entry", base));

      // Each slice holds 30 by 17 tiles. A bank keeps one first touch a
      // cycle and one later touch every two cycles, and dropped tiles pass
      // TILES_PER_CYCLE a cycle.
      tiles      = 30 * 17;
      row_groups = (30 + TILES_PER_CYCLE - 1) / TILES_PER_CYCLE;
      first_rate = min2(TILES_PER_CYCLE, 2);
      check_figure("fullscreen_first_cycles", alone - base, tiles / first_rate);
      check_figure("fullscreen_cycles", pair - alone, tiles);
      check_figure("discarded_cycles", discarded - base, 16 * row_groups + 30 / first_rate);
    endtask

    // Enabled rectangles with x0 > x1 or y0 > y1, both edges inside one tile
    // or on either side of a tile edge, in both modes. The expected counts
    // follow Interface, section 4.3, and guard the model as well as the design.
    task empty_rectangles();
      bin_rect_t    rect_x;
      bin_rect_t    rect_y;
      bin_rect_t    rect_xy;
      bin_rect_t    rect_split;
      bin_rect_t    kept;
      bin_rect_t    none;
      logic [255:0] words [3];
      bin_rect_t    boxes [5];
      int           expected [3][5];
      int           lists[$];

      rect_x     = make_rect(50, 0, 40, 1079);
      rect_y     = make_rect(0, 600, 1919, 590);
      rect_xy    = make_rect(70, 70, 65, 65);
      rect_split = make_rect(40, 0, 20, 1079);
      kept       = make_rect(1000, 100, 1100, 150);
      none       = make_rect(0, 0, 0, 0);
      words[0]   = rect_state(12, screen_box(), rect_x, none, none, none, 4'b0001, 1'b1);
      words[1]   = rect_state(13, screen_box(), rect_y, kept, rect_xy, rect_split, 4'b1111, 1'b1);
      words[2]   = rect_state(14, screen_box(), rect_y, kept, rect_xy, rect_split, 4'b1111, 1'b0);

      // Full screen, across both x edges, between them, tile (2,2), inside
      // the non-empty rectangle
      boxes[0] = make_rect(0, 0, 1919, 1079);
      boxes[1] = make_rect(33, 5, 62, 20);
      boxes[2] = make_rect(45, 45, 45, 45);
      boxes[3] = make_rect(64, 64, 95, 95);
      boxes[4] = make_rect(1060, 130, 1080, 150);

      // Inclusive keeps only tiles 31 to 34 of rows 3 and 4, exclusive drops
      // only a box inside the non-empty rectangle
      expected[0] = '{0, 0, 0, 0, 0};
      expected[1] = '{8, 0, 0, 0, 1};
      expected[2] = '{2040, 1, 1, 1, 0};

      for (int w = 0; w < 3; w++) begin
        stream.state(words[w]);
        foreach (boxes[b]) begin
          kept_lists(primitive_data(boxes[b], 12 + w, 0), 1'b1, words[w], 60, 34, lists);
          if (lists.size() != expected[w][b]) begin
            fail($sformatf("empty rectangles: model keeps %0d tiles of box %0d under state %0d, interface gives %0d",
                           lists.size(), b, w, expected[w][b]));
          end
          stream.add_primitive(boxes[b], 12 + w);
        end
      end
      stream.flush();
    endtask

    // Boxes that touch each side of a rectangle, or miss it by one pixel
    function void edge_boxes(bin_rect_t rect, int slot);
      for (int touch = 0; touch < 2; touch++) begin
        stream.add_primitive(make_rect(rect.x0 + 20, rect.y0 - 40 + touch, rect.x0 + 70, rect.y0 - 1 + touch), slot);
        stream.add_primitive(make_rect(rect.x0 + 20, rect.y1 + 1 - touch, rect.x0 + 70, rect.y1 + 40 - touch), slot);
        stream.add_primitive(make_rect(rect.x0 - 40 + touch, rect.y0 + 20, rect.x0 - 1 + touch, rect.y0 + 70), slot);
        stream.add_primitive(make_rect(rect.x1 + 1 - touch, rect.y0 + 20, rect.x1 + 40 - touch, rect.y0 + 70), slot);
      end
    endfunction

    // Inclusive edge contacts for each rectangle of the state word. In the
    // first placement every touching edge lies in an odd tile, in the second
    // every missed edge lies in an even one, so that a box edge misread by
    // one tile in either direction changes the kept tiles.
    task rectangle_edges();
      bin_rect_t  places [2];
      bin_rect_t  rects [4];
      logic [3:0] enable;
      places[0] = make_rect(97, 97, 350, 350);
      places[1] = make_rect(1089, 577, 1342, 830);
      for (int r = 0; r < 4; r++) begin
        foreach (rects[i]) begin
          rects[i] = make_rect(0, 0, 0, 0);
        end
        rects[r]           = places[0];
        rects[(r + 1) % 4] = places[1];
        enable             = 4'((1 << r) | (1 << ((r + 1) % 4)));
        stream.state(state_word(screen_box(), rects, enable, 1'b1, 24 + r, 5'b00000));
        edge_boxes(places[0], 24 + r);
        edge_boxes(places[1], 24 + r);
      end
      stream.flush();
    endtask

    // A run of touches of one tile costs a cycle each, as first touches of as
    // many tiles do (Specification, section 4.4). Each box holds one tile of
    // each bank in every slice.
    task run_latency();
      bin_rect_t left;
      bin_rect_t middle;
      bin_rect_t right;
      int        run;
      int        firsts;
      left   = make_rect(0, 0, 127, 63);
      middle = make_rect(128, 0, 255, 63);
      right  = make_rect(256, 0, 383, 63);
      frame_latency('{left, left, middle}, 0, run);
      frame_latency('{left, right, middle}, 0, firsts);
      note($sformatf("run of one tile: %0d cycles, first touches: %0d cycles", run, firsts));
      if (run > firsts) begin
        fail($sformatf("a run of one tile takes %0d cycles to the first entry, first touches take %0d",
                       run, firsts));
      end
    endtask

    // Screens taller than 64 tiles, with boxes across the bottom edge
    task tall_screen(input int width, input int height);
      int bottom;
      bottom = TILE_PIXELS * height;
      wait_quiet();
      set_screen(width, height);
      stream.state(scissor_state(28, whole_range()));
      stream.add_primitive(whole_range(), 28);
      stream.add_primitive(make_rect(0, 2040, 100, 2100), 28);
      stream.add_primitive(make_rect(10, bottom - 200, 200, min2(bottom + 50, 4095)), 28);
      stream.add_primitive(make_rect(0, bottom - 32, 31, bottom - 1), 28);
      stream.add_primitive(make_rect(40, min2(bottom, 4095), 90, 4095), 28);
      random_boxes(12, 28);
      stream.flush();
    endtask

    task test_large();
      bin_rect_t none;
      bin_rect_t empty;
      cycle_limit = 400000;
      none  = make_rect(0, 0, 0, 0);
      empty = make_rect(100, 100, 50, 50);
      start(60, 34);

      binning_times();
      empty_rectangles();

      // Exclusive rectangles at the edges, narrower than a tile, empty, off screen
      stream.state(rect_state(2, screen_box(), make_rect(0, 0, 20, 1079), make_rect(1900, 0, 4095, 4095),
                              empty, make_rect(3000, 3000, 3500, 3500), 4'b1111, 1'b0));
      stream.state(rect_state(3, screen_box(), make_rect(0, 0, 1279, 1079), make_rect(1248, 0, 1919, 700),
                              make_rect(64, 64, 95, 95), make_rect(0, 1060, 1919, 1079), 4'b1111, 1'b0));
      stream.state(rect_state(4, whole_range(), make_rect(31, 31, 1888, 1048), make_rect(0, 0, 31, 31),
                              make_rect(1889, 0, 1919, 1079), none, 4'b0111, 1'b0));
      for (int slot = 2; slot <= 4; slot++) begin
        stream.add_primitive(make_rect(0, 0, 1919, 1079), slot);
        stream.add_primitive(make_rect(10, 10, 700, 300), slot);
        stream.add_primitive(make_rect(1240, 600, 1300, 720), slot);
        random_boxes(20, slot);
      end
      stream.flush();

      // Inclusive: small rectangles, none enabled, only empty ones, at the edges
      stream.state(rect_state(5, screen_box(), make_rect(500, 500, 510, 505), make_rect(0, 0, 0, 0), empty,
                              make_rect(2500, 2500, 2600, 2600), 4'b1111, 1'b1));
      stream.state(rect_state(6, screen_box(), make_rect(500, 500, 510, 505), make_rect(0, 0, 0, 0), none,
                              none, 4'b0000, 1'b1));
      stream.state(rect_state(7, screen_box(), none, none, empty, make_rect(40, 40, 30, 900), 4'b1100, 1'b1));
      stream.state(rect_state(8, screen_box(), make_rect(0, 0, 20, 1079), make_rect(1900, 1070, 1919, 1079),
                              make_rect(960, 0, 960, 4095), none, 4'b0111, 1'b1));
      for (int slot = 5; slot <= 8; slot++) begin
        stream.add_primitive(make_rect(0, 0, 1919, 1079), slot);
        random_boxes(20, slot);
      end
      stream.flush();

      // Boxes beyond the right and bottom edges, scissors beyond and empty
      stream.plain_state(9, 60, 34);
      stream.state(scissor_state(10, make_rect(1800, 1000, 4095, 4095)));
      stream.state(scissor_state(11, make_rect(300, 300, 200, 400)));
      for (int slot = 9; slot <= 11; slot++) begin
        stream.add_primitive(make_rect(1920, 0, 1951, 31), slot);
        stream.add_primitive(make_rect(0, 1088, 31, 1119), slot);
        stream.add_primitive(make_rect(1900, 1060, 1960, 1100), slot);
        stream.add_primitive(make_rect(4000, 4000, 4095, 4095), slot);
        stream.add_primitive(make_rect(1910, 10, 4095, 20), slot);
        stream.add_primitive(make_rect(1919, 1079, 1919, 1079), slot);
        stream.add_primitive(make_rect(1850, 1050, 4095, 4095), slot);
        stream.add_primitive(whole_range(), slot);
      end
      stream.flush();

      // Screen of 59 by 33 tiles
      wait_quiet();
      set_screen(59, 33);
      stream.add_primitive(whole_range(), 9);
      stream.add_primitive(make_rect(1888, 0, 1919, 31), 9);
      stream.add_primitive(make_rect(0, 1056, 31, 1087), 9);
      stream.add_primitive(make_rect(1880, 1050, 1900, 1060), 9);
      for (int slot = 2; slot <= 8; slot++) begin
        random_boxes(8, slot);
      end
      stream.flush();

      // Screen of one tile
      wait_quiet();
      set_screen(1, 1);
      stream.add_primitive(whole_range(), 9);
      stream.add_primitive(make_rect(0, 0, 31, 31), 9);
      stream.add_primitive(make_rect(32, 0, 63, 31), 9);
      stream.add_primitive(make_rect(0, 32, 31, 63), 9);
      stream.add_primitive(make_rect(5, 5, 10, 10), 2);
      stream.add_primitive(make_rect(31, 31, 40, 40), 5);
      stream.add_primitive(make_rect(0, 0, 4095, 4095), 6);
      stream.add_primitive(make_rect(0, 0, 4095, 4095), 7);
      stream.flush();

      // Random boxes under random discard states
      wait_quiet();
      set_screen(60, 34);
      for (int slot = 16; slot < 24; slot++) begin
        stream.state(stream.random_state(slot, 60, 34));
      end
      for (int frame = 0; frame < 3; frame++) begin
        for (int i = 0; i < 64; i++) begin
          stream.add_primitive(stream.random_box(60, 34), random.range(16, 23));
        end
        stream.flush();
      end

      // Edge contacts, runs of one tile and tall screens
      rectangle_edges();
      run_latency();
      tall_screen(16, 100);
      tall_screen(8, 128);
      end_checks("large");
    endtask

    // ========================================================================
    // slots: reserved bits, stream order on one slot, slots in use
    // ========================================================================

    task test_slots();
      logic [255:0]    word;
      int              index;
      longint unsigned gap;
      cycle_limit = 300000;
      start(60, 34);

      // Unwritten slots: no scissor, no discard, counted
      stream.add_primitive(make_rect(1900, 1000, 4095, 4095), 63);
      stream.add_primitive(make_rect(0, 0, 1919, 1079), 17);
      stream.add_primitive(make_rect(100, 100, 400, 130), 40);
      random_boxes(6, 40);
      stream.flush();

      // Every slot written with its reserved bits set
      for (int slot = 0; slot < SLOTS; slot++) begin
        word          = stream.random_state(slot, 60, 34);
        word[255:251] = (slot % 3 == 0) ? 5'b11111 : 5'(random.range(1, 31));
        stream.state(word);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        stream.add_primitive(stream.random_box(60, 34), slot);
        stream.add_primitive(make_rect(random.range(0, 1500), random.range(0, 800), random.range(300, 1919),
                                   random.range(200, 1079)), slot);
      end
      stream.flush();

      // A packet and a primitive on one slot, in both orders
      stream.state(scissor_state(10, make_rect(0, 0, 959, 1079)));
      stream.add_primitive(whole_range(), 10);
      stream.state(scissor_state(10, make_rect(960, 0, 1919, 1079)));
      stream.add_primitive(whole_range(), 10);
      word = scissor_state(10, make_rect(0, 0, 1919, 500));
      stream.push(KIND_STATE_LOW, word[127:0]);
      stream.add_primitive(whole_range(), 10);
      stream.flush();
      stream.add_primitive(make_rect(0, 0, 300, 300), 10);
      stream.push(KIND_STATE_HIGH, word[255:128]);
      stream.add_primitive(whole_range(), 10);

      // Two packets for one slot in a row
      stream.state(scissor_state(11, make_rect(0, 0, 100, 100)));
      stream.state(scissor_state(11, make_rect(1000, 500, 1500, 900)));
      stream.add_primitive(whole_range(), 11);
      stream.flush();

      // A packet for a slot still in use waits for the slices
      wait_quiet();
      clear_records();
      record_beats = 1'b1;
      stream.plain_state(12, 60, 34);
      repeat (3) begin
        stream.add_primitive(whole_range(), 12);
      end
      stream.state(scissor_state(12, make_rect(0, 0, 100, 100)));
      stream.add_primitive(whole_range(), 12);
      stream.add_primitive(make_rect(50, 50, 700, 700), 12);
      stream.flush();
      wait_sent();
      record_beats = 1'b0;
      index = -1;
      for (int i = 2; i < beat_kinds.size(); i++) begin
        if (beat_kinds[i] == KIND_STATE_HIGH) begin
          index = i;
        end
      end
      if (index < 0 || index + 1 >= beat_kinds.size()) begin
        fail("slot in use: beats not recorded");
      end else begin
        gap = beat_cycles[index + 1] - beat_cycles[index];
        note($sformatf("state packet for a slot in use held the stream for %0d cycles", gap));
        if (gap < 16) begin
          fail($sformatf("state packet for a slot in use written after only %0d cycles", gap));
        end
      end

      // A packet for a free slot at idle is written at once
      wait_quiet();
      clear_records();
      record_beats = 1'b1;
      stream.plain_state(13, 60, 34);
      stream.add_primitive(make_rect(0, 0, 1000, 1000), 13);
      stream.flush();
      wait_sent();
      record_beats = 1'b0;
      if (beat_cycles.size() < 3) begin
        fail("free slot: beats not recorded");
      end else begin
        gap = beat_cycles[2] - beat_cycles[1];
        if (gap > 4) begin
          fail($sformatf("state packet for a free slot held the stream for %0d cycles", gap));
        end
      end
      end_checks("slots");
    endtask

    // ========================================================================
    // batches: one-slice batches, empty batches, flush placement
    // ========================================================================

    task test_batches();
      cycle_limit = 300000;
      start(60, 34);

      // Flush at the very start: frame 0 has no batch
      stream.flush();
      plain_states(0, 2);

      // Batches touching one slice only, and empty batches
      for (int i = 0; i < BATCH_SIZE; i++) begin
        stream.add_primitive(tile_box(0, 0), 0);
      end
      for (int i = 0; i < BATCH_SIZE; i++) begin
        stream.add_primitive(tile_box(2 * random.range(0, 29) + 1, 2 * random.range(0, 16) + 1), 0);
      end
      for (int i = 0; i < BATCH_SIZE; i++) begin
        stream.add_primitive(tile_box(2 * random.range(0, 29), 1), 1);
      end
      for (int i = 0; i < BATCH_SIZE; i++) begin
        stream.add_primitive(empty_box(), 0);
      end
      for (int i = 0; i < BATCH_SIZE; i++) begin
        stream.add_primitive(make_rect(random.range(1920, 4000), random.range(0, 4000), 4095, 4095), 1);
      end

      // Flush right after 64 primitives, then two flushes in a row
      for (int i = 0; i < BATCH_SIZE; i++) begin
        stream.add_primitive(tile_box(random.range(0, 59), random.range(0, 33)), 0);
      end
      stream.flush();
      stream.flush();
      stream.flush();

      // Partial, single and just-over batches
      random_boxes(37, 0);
      stream.flush();
      stream.add_primitive(tile_box(7, 7), 1);
      stream.flush();
      for (int i = 0; i < BATCH_SIZE + 1; i++) begin
        stream.add_primitive(tile_box(random.range(0, 59), random.range(0, 33)), 1);
      end
      stream.flush();
      for (int i = 0; i < 2 * BATCH_SIZE; i++) begin
        stream.add_primitive(tile_box(random.range(0, 59), random.range(0, 33)), 0);
      end
      stream.flush();

      // Each slice alone in turn, with empty primitives mixed in
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < BATCH_SIZE; i++) begin
          if (random.chance(20)) begin
            stream.add_primitive(empty_box(), 0);
          end else begin
            stream.add_primitive(tile_box(2 * random.range(0, 29) + s % 2, 2 * random.range(0, 16) + s / 2), 0);
          end
        end
      end
      stream.flush();
      end_checks("batches");
    endtask

    // ========================================================================
    // frames: shrinking lists, set hold, early slice at a frame end
    // ========================================================================

    // Batches that give list (3,3) 'first' entries, (10,4) 'second' and (20,7) 'third'
    function void list_frame(int batches, int first, int second, int third);
      for (int k = 0; k < batches; k++) begin
        stream.add_primitive(k < first ? tile_box(3, 3) : empty_box(), 0);
        stream.add_primitive(k < second ? tile_box(10, 4) : empty_box(), 0);
        stream.add_primitive(k < third ? tile_box(20, 7) : empty_box(), 0);
        for (int i = 3; i < BATCH_SIZE; i++) begin
          stream.add_primitive(random.chance(70) ? tile_box(random.range(0, 59), random.range(0, 33)) : empty_box(), 1);
        end
      end
      stream.flush();
    endfunction

    task test_frames();
      cycle_limit = 400000;
      start(60, 34);
      plain_states(0, 3);

      // Lists that shrink between frames of one set
      list_frame(40, 40, 16, 15);
      stream.mesh(300, 2, 60, 34);
      stream.flush();
      list_frame(16, 5, 15, 16);
      list_frame(30, 30, 1, 0);
      wait_quiet();

      // Set hold: frame 6 waits for set 0
      auto_release = 1'b0;
      stream.mesh(500, 0, 60, 34);
      stream.flush();
      stream.mesh(500, 1, 60, 34);
      stream.flush();
      stream.mesh(3000, 2, 60, 34);
      stream.flush();
      stream.mesh(200, 0, 60, 34);
      stream.flush();
      wait_held(0);
      wait_held(1);
      wait_cycles(3000);
      expect_stalled(3000, "both sets held");
      check_status("both sets held", 1'b0);
      release_set(0);
      wait_held(0);
      release_set(1);
      auto_release = 1'b1;
      release_set(0);
      wait_quiet();

      // A full-screen last batch at 59 by 33, the next frame right behind it
      set_screen(59, 33);
      stream.mesh(100, 1, 59, 33);
      stream.add_primitive(whole_range(), 0);
      stream.flush();
      stream.mesh(400, 1, 59, 33);
      stream.flush();
      stream.add_primitive(whole_range(), 0);
      stream.flush();
      stream.mesh(300, 2, 59, 33);
      stream.flush();
      end_checks("frames");
    endtask

    // ========================================================================
    // backpressure: AXI stalls long and random
    // ========================================================================

    bit bursts_on;

    task stall_bursts();
      while (bursts_on) begin
        wait_cycles(random.range(300, 3000));
        l2.stall = 1'b1;
        wait_cycles(random.range(100, 2500));
        l2.stall = 1'b0;
      end
    endtask

    task test_backpressure();
      longint unsigned earlier;
      cycle_limit = 400000;
      start(60, 34);
      plain_states(0, 4);
      wait_quiet();

      // Long stall from the start of a frame
      l2.stall = 1'b1;
      stream.mesh(1500, 0, 60, 34);
      stream.flush();
      wait_cycles(4000);
      expect_stalled(2000, "AXI stalled");
      l2.stall               = 1'b0;
      l2.response_delay_min  = 150;
      l2.response_delay_max  = 260;
      stream.mesh(800, 1, 60, 34);
      stream.flush();
      wait_quiet();
      note($sformatf("up to %0d AXI writes outstanding", l2.outstanding_peak));
      l2.response_delay_min = 0;
      l2.response_delay_max = 4;

      // Scissor rejects every primitive while the AXI is stalled
      stream.state(scissor_state(20, make_rect(100, 100, 50, 50)));
      wait_quiet();
      l2.stall = 1'b1;
      earlier   = model.primitives;
      for (int i = 0; i < 400; i++) begin
        stream.add_primitive(stream.random_box(60, 34), 20);
      end
      wait_cycles(3000);
      expect_stalled(2000, "AXI stalled, scissor rejecting");
      if (model.primitives - earlier > 48) begin
        fail($sformatf("%0d primitives taken while no ID could be written", model.primitives - earlier));
      end
      note($sformatf("%0d primitives taken while the AXI was stalled", model.primitives - earlier));
      l2.stall = 1'b0;
      stream.flush();
      wait_quiet();

      // Random ready, late responses and stall bursts
      l2.aw_ready_percent   = 30;
      l2.w_ready_percent    = 50;
      l2.response_delay_max = 60;
      bursts_on = 1'b1;
      fork
        stall_bursts();
      join_none
      for (int frame = 0; frame < 3; frame++) begin
        stream.state(workload_state(frame));
        stream.mesh(500, frame, 60, 34);
        random_boxes(12, frame);
        stream.flush();
      end
      wait_sent();
      bursts_on = 1'b0;
      wait_checked();
      l2.stall = 1'b0;
      end_checks("backpressure");
    endtask

    // ========================================================================
    // errors: pool and table limits, stray beats, AXI errors, registers
    // ========================================================================

    task raw_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                    input bit expect_error, input string what);
      logic [31:0] rdata;
      bit          error;
      reg_access(write, address, wdata, rdata, error);
      if (error != expect_error) begin
        fail($sformatf("%s: pslverr %0d on %s of 0x%03h", what, error, write ? "write" : "read", address));
      end
      if (!write && error && rdata != '0) begin
        fail($sformatf("%s: unmapped 0x%03h reads 0x%08h", what, address, rdata));
      end
    endtask

    task check_reset_values(input string what);
      logic [31:0] data;
      reg_expect(REG_ID, ID_VALUE, what);
      check_config(what);
      reg_read(REG_STATUS, data);
      if (data[3:0] != 4'b0011) begin
        fail($sformatf("%s: STATUS reads 0x%08h", what, data));
      end
      reg_read(REG_ERROR, data);
      if ((data & ~(32'h1 << ERROR_POOL_SMALL)) != '0) begin
        fail($sformatf("%s: ERROR reads 0x%08h", what, data));
      end
      for (logic [11:0] address = REG_PRIMITIVES; address <= REG_AXI_ERRORS; address += 4) begin
        reg_expect(address, '0, what);
      end
      reg_expect(REG_RELEASE, '0, what);
      reg_expect(REG_ERROR_CLEAR, '0, what);
    endtask

    task check_register_map();
      logic [11:0] unmapped [10];
      logic [31:0] data;
      unmapped = '{12'h018, 12'h01C, 12'h060, 12'h064, 12'h07C, 12'h0A8, 12'h0FC, 12'h100, 12'h800, 12'hFFC};

      // Unmapped offsets
      foreach (unmapped[i]) begin
        raw_access(1'b0, unmapped[i], '0, 1'b1, "unmapped");
        raw_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped");
      end
      check_config("after unmapped writes");

      // Read-only and write-only registers
      raw_access(1'b1, REG_ID, 32'h0, 1'b0, "read-only");
      raw_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, 1'b0, "read-only");
      raw_access(1'b1, REG_ERROR, 32'hFFFF_FFFF, 1'b0, "read-only");
      for (logic [11:0] address = REG_PRIMITIVES; address <= REG_AXI_ERRORS; address += 4) begin
        raw_access(1'b1, address, 32'hFFFF_FFFF, 1'b0, "read-only");
      end
      check_reset_values("after writes to read-only registers");

      // Field widths, and bits 1:0 of the address
      for (logic [11:0] address = REG_SET; address < REG_SET + 12'h040; address += 4) begin
        write_config(address, 32'hFFFF_FFFF);
      end
      write_config(REG_SCREEN, 32'hABCD_1E3C);
      check_config("all ones written");
      reg_read(REG_SCREEN | 12'h003, data);
      if (data != 32'h0000_1E3C) begin
        fail($sformatf("SCREEN at offset 0x007 reads 0x%08h", data));
      end
      reg_write(REG_SCREEN | 12'h002, 32'h0000_223C);
      config_expect[REG_SCREEN] = 32'h0000_223C;
      apply_config();
      check_config("SCREEN written at offset 0x006");
    endtask

    task test_errors();
      logic [31:0] word_a;
      logic [255:0] state_a;
      logic [255:0] state_b;
      cycle_limit = 400000;
      power_on();
      check_reset_values("after power-on");
      check_register_map();
      program_defaults(60, 34);
      check_config("after programming");

      // Undersized pool on set 0, in place before rst_n so that frame 0 takes it
      set_pool_blocks(0, 1800);
      pulse_rst_n(4);
      wait_ready();
      check_config("kept after rst_n");
      auto_release = 1'b0;

      // Frame 0: unwritten slots, lists beyond the pool and past one block
      for (int k = 0; k < 20; k++) begin
        stream.add_primitive(tile_box(2, 2), 5);
        stream.add_primitive(tile_box(1, 19), 5);
        stream.add_primitive(tile_box(59, 33), 5);
        for (int i = 3; i < BATCH_SIZE; i++) begin
          stream.add_primitive(tile_box(random.range(0, 59), random.range(0, 33)), 5);
        end
      end
      stream.flush();
      wait_held(0);
      set_pool_blocks(0, 4096);
      set_pool_blocks(1, 2052);

      // Frame 1: the shared blocks run out
      plain_states(0, 2);
      for (int k = 0; k < 31; k++) begin
        for (int t = 0; t < 8; t++) begin
          stream.add_primitive(tile_box(5 * t + 3, 11), 0);
        end
        for (int i = 8; i < BATCH_SIZE; i++) begin
          stream.add_primitive(tile_box(random.range(0, 59), random.range(0, 33)), 1);
        end
      end
      stream.flush();
      wait_held(1);
      set_pool_blocks(1, 4100);
      set_prim_batches(0, 2);
      release_set(0);

      // Frame 2: primitive table of two batches
      for (int i = 0; i < 5 * BATCH_SIZE - 10; i++) begin
        stream.add_primitive(tile_box(random.range(0, 59), random.range(0, 33)), 1);
      end
      stream.flush();
      wait_held(0);
      set_prim_batches(0, 1024);
      release_set(1);

      // Frame 3: stray beats and AXI error responses
      l2.error_period = 23;
      state_a = scissor_state(2, make_rect(0, 0, 500, 500));
      state_b = scissor_state(2, make_rect(600, 0, 1919, 1079));
      stream.push(KIND_STATE_HIGH, state_b[255:128]);
      stream.push(KIND_STATE_LOW, state_a[127:0]);
      stream.add_primitive(whole_range(), 2);
      stream.push(KIND_STATE_LOW, state_b[127:0]);
      stream.push(KIND_STATE_HIGH, state_b[255:128]);
      stream.add_primitive(whole_range(), 2);
      stream.push(KIND_STATE_HIGH, state_a[255:128]);
      stream.mesh(400, 2, 60, 34);
      stream.flush();
      wait_held(1);
      l2.error_period = 0;
      auto_release    = 1'b1;
      release_set(0);
      release_set(1);
      wait_quiet();

      // Every error bit, then cleared in parts
      check_counters("errors");
      word_a = errors_expected();
      if (word_a[5:0] != 6'h3F) begin
        fail($sformatf("errors run raised only error bits 0x%02h", word_a[5:0]));
      end
      clear_errors(6'b000101);
      reg_expect(REG_ERROR, errors_expected(), "ERROR after a partial clear");
      clear_errors(6'b111010);
      reg_expect(REG_ERROR, '0, "ERROR after a full clear");
      end_checks("errors");
    endtask

    // ========================================================================
    // reset_clk: rst_n alone
    // ========================================================================

    task test_reset_clk();
      longint unsigned mark;
      cycle_limit = 400000;
      start(60, 34);

      // Mid-traffic, at the minimum length
      plain_states(0, 4);
      stream.mesh(1500, 0, 60, 34);
      stream.flush();
      stream.mesh(1500, 1, 60, 34);
      stream.flush();
      stream.mesh(1000, 2, 60, 34);
      stream.flush();
      wait_accepted(1800);
      pulse_rst_n(4);
      end_checks("after rst_n in traffic");
      check_config("kept after rst_n in traffic");

      // Between a flush and the frame's sweep
      plain_states(0, 2);
      stream.mesh(2000, 0, 60, 34);
      stream.flush();
      wait_sent();
      wait_cycles(300);
      mark = model.frames_ended;
      pulse_rst_n(4);
      if (mark == 0) begin
        fail("frame not ended before rst_n");
      end

      // A beat offered in the first cycle after rst_n rises
      wait_ready();
      plain_states(0, 1);
      stream.mesh(300, 0, 60, 34);
      stream.flush();
      wait_quiet();
      fork
        pulse_rst_n(4);
        begin
          wait (!rst_n);
          plain_states(1, 1);
          stream.mesh(200, 1, 60, 34);
          stream.flush();
        end
      join
      end_checks("beat offered as rst_n rose");

      // Programmed, reset, and binned again with no APB write
      set_screen(59, 33);
      program_set(1, 40'h7E_0000_0000, 2300, 40'h7E_4000_0000, 40'h7E_8000_0000, 40);
      check_config("programmed");
      pulse_rst_n(4);
      auto_release = 1'b0;
      plain_states(0, 1);
      stream.mesh(500, 0, 59, 33);
      stream.add_primitive(whole_range(), 0);
      stream.flush();
      stream.mesh(300, 0, 59, 33);
      random_boxes(10, 0);
      stream.flush();
      wait_held(0);
      wait_held(1);
      check_config("kept after rst_n alone");
      auto_release = 1'b1;
      release_set(0);
      release_set(1);
      end_checks("reset_clk");
    endtask

    // ========================================================================
    // reset_apb: presetn alone
    // ========================================================================

    bit reads_on;

    task counter_reads();
      logic [31:0] data;
      while (reads_on) begin
        reg_read(REG_PRIMITIVES + 4 * random.range(0, 9), data);
      end
    endtask

    // presetn of minimum length from a chosen clk or pclk edge after a
    // transfer's setup phase starts
    task reset_during(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                      input int offset, input bit on_pclk, output logic [31:0] rdata,
                      output bit aborted);
      int unsigned setups;
      bit          error;
      setups = apb.setups;
      fork
        apb.transfer(write, address, wdata, rdata, error, aborted);
        begin
          wait (apb.setups != setups);
          if (on_pclk) begin
            repeat (offset) @(posedge pclk);
            #1.3;
          end else begin
            repeat (offset) @(posedge clk);
            #(period_ns * 0.3);
          end
          presetn = 1'b0;
          #40.0;
          presetn = 1'b1;
        end
      join
      if (!aborted && error) begin
        fail($sformatf("pslverr on 0x%03h during the presetn sweep", address));
      end
    endtask

    task sweep_write();
      logic [31:0] values [2];
      logic [31:0] rdata;
      logic [31:0] now;
      bit          aborted;
      realtime     began;
      int          clk_cycles;
      int          pclk_cycles;
      int          cases;
      values = '{32'h0000_223C, 32'h0000_213B};

      // Length of one write
      began = $realtime;
      reg_write(REG_SCREEN, values[1]);
      config_expect[REG_SCREEN] = values[1];
      apply_config();
      clk_cycles  = int'(($realtime - began) / period_ns) + 2;
      pclk_cycles = int'(($realtime - began) / 10.0) + 2;
      note($sformatf("APB write of SCREEN takes %0d clk cycles", clk_cycles));

      cases = 0;
      for (int on_pclk = 0; on_pclk < 2; on_pclk++) begin
        for (int offset = 0; offset <= (on_pclk ? pclk_cycles : clk_cycles); offset++) begin
          reset_during(1'b1, REG_SCREEN, values[cases % 2], offset, on_pclk, rdata, aborted);
          reg_read(REG_SCREEN, now);
          if (!aborted && now != values[cases % 2]) begin
            fail($sformatf("SCREEN reads 0x%08h after a completed write of 0x%08h", now, values[cases % 2]));
          end
          if (now != values[cases % 2] && now != config_expect[REG_SCREEN]) begin
            fail($sformatf("SCREEN reads 0x%08h after an abandoned write", now));
          end
          config_expect[REG_SCREEN] = now;
          apply_config();
          if (cases % 8 == 7) begin
            check_config("presetn sweep over a write");
          end
          cases++;
        end
      end
      check_config("after the presetn sweep over a write");
    endtask

    task sweep_read();
      logic [31:0] rdata;
      bit          aborted;
      realtime     began;
      int          clk_cycles;
      int          pclk_cycles;
      began = $realtime;
      reg_read(REG_PRIMITIVES, rdata);
      clk_cycles  = int'(($realtime - began) / period_ns) + 2;
      pclk_cycles = int'(($realtime - began) / 10.0) + 2;
      for (int on_pclk = 0; on_pclk < 2; on_pclk++) begin
        for (int offset = 0; offset <= (on_pclk ? pclk_cycles : clk_cycles); offset++) begin
          reset_during(1'b0, REG_PRIMITIVES, '0, offset, on_pclk, rdata, aborted);
          if (!aborted && rdata != model.primitives[31:0]) begin
            fail($sformatf("PRIMITIVES read 0x%08h across presetn", rdata));
          end
          reg_expect(REG_PRIMITIVES, model.primitives[31:0], "after presetn during a counter read");
        end
      end
      check_config("after the presetn sweep over a read");
    endtask

    // An access starts in the first pclk cycle after presetn rises
    task first_cycle_access(input int kind);
      logic [31:0] data;
      fork
        pulse_presetn(4);
        begin
          @(posedge presetn);
          case (kind)
            0: begin
              reg_read(REG_SCREEN, data);
              if (data != config_expect[REG_SCREEN]) begin
                fail($sformatf("SCREEN read in the first cycle after presetn gives 0x%08h", data));
              end
            end
            1: write_config(REG_SET + SET_PRIM_BATCHES, 1000);
            default: begin
              reg_read(REG_STATE_PACKETS, data);
              if (data != model.state_packets[31:0]) begin
                fail($sformatf("STATE_PACKETS read in the first cycle after presetn gives %0d", data));
              end
            end
          endcase
        end
      join
    endtask

    task test_reset_apb();
      cycle_limit = 500000;
      start(60, 34);

      // Mid-traffic, at the minimum length, with the APB busy
      plain_states(0, 3);
      stream.mesh(2000, 0, 60, 34);
      stream.flush();
      stream.mesh(1500, 1, 60, 34);
      stream.flush();
      reads_on = 1'b1;
      fork
        counter_reads();
      join_none
      wait_accepted(1000);
      pulse_presetn(4);
      wait_accepted(2600);
      pulse_presetn(4);
      reads_on = 1'b0;
      end_checks("after presetn in traffic");
      check_config("kept after presetn");

      // Sweeps over a configuration write and a counter read
      service_enable = 1'b0;
      sweep_write();
      sweep_read();
      for (int kind = 0; kind < 3; kind++) begin
        first_cycle_access(kind);
      end
      check_config("after accesses in the first cycle");
      service_enable = 1'b1;

      // Binning under whatever configuration the sweep left
      plain_states(3, 1);
      stream.mesh(400, 3, model.width, model.height);
      stream.add_primitive(whole_range(), 3);
      stream.flush();
      end_checks("reset_apb");
    endtask

    // ========================================================================
    // reset_both: both domains
    // ========================================================================

    task both_resets(input int order);
      case (order)

        // Together, each at its minimum
        0: begin
          rst_n   = 1'b0;
          presetn = 1'b0;
          fork
            #(4 * period_ns) rst_n = 1'b1;
            #40.0 presetn = 1'b1;
          join
        end

        // rst_n first, rst_n rises first
        1: begin
          rst_n = 1'b0;
          #(2 * period_ns);
          presetn = 1'b0;
          #(2 * period_ns);
          rst_n = 1'b1;
          #(40.0 - 2 * period_ns);
          presetn = 1'b1;
        end

        // presetn first, presetn rises first
        2: begin
          presetn = 1'b0;
          #37.0;
          rst_n = 1'b0;
          #3.0;
          presetn = 1'b1;
          #(4 * period_ns);
          rst_n = 1'b1;
        end

        // rst_n first and longer
        3: begin
          rst_n = 1'b0;
          #2.0;
          presetn = 1'b0;
          #40.0;
          presetn = 1'b1;
          #8.0;
          rst_n = 1'b1;
        end

        // presetn first, rst_n within it
        default: begin
          presetn = 1'b0;
          #10.0;
          rst_n = 1'b0;
          #(4 * period_ns);
          rst_n = 1'b1;
          #(30.0 - 4 * period_ns);
          presetn = 1'b1;
        end
      endcase
    endtask

    task test_reset_both();
      cycle_limit = 500000;
      start(60, 34);
      for (int order = 0; order < 7; order++) begin
        plain_states(0, 2);
        stream.mesh(800, 0, 60, 34);
        stream.flush();
        stream.mesh(800, 1, 60, 34);
        stream.flush();
        wait_cycles(random.range(200, 5000));
        #(random.range(0, 9999) * 0.001);
        fork
          both_resets(order < 3 ? 0 : order - 2);
          begin
            wait (!rst_n);
            repeat (2) @(posedge clk);
            stream.beats.delete();
          end
        join
        config_defaults();
        wait_ready();
        check_reset_values($sformatf("after both resets, order %0d", order));
        program_defaults(60, 34);
        clear_errors(6'h3F);
        plain_states(0, 1);
        stream.mesh(300, 0, 60, 34);
        stream.flush();
        end_checks($sformatf("after both resets, order %0d", order));
      end
    endtask

    // ========================================================================
    // random: everything mixed, from a seed
    // ========================================================================

    task random_traffic(input int items);
      int slot;
      for (int i = 0; i < items; i++) begin
        slot = random.range(0, 15);
        case (random.range(0, 199))
          0, 1:    stream.flush();
          2:       stream.push(KIND_STATE_HIGH, random.wide());
          3:       stream.push(KIND_STATE_LOW, random.wide());
          4, 5, 6, 7, 8, 9: stream.state(stream.random_state(slot, model.width, model.height));
          default: begin
            if (random.chance(70)) begin
              stream.mesh(random.range(1, 30), slot, model.width, model.height);
            end else begin
              stream.add_primitive(random.chance(15) ? empty_box() : stream.random_box(model.width, model.height), slot);
            end
          end
        endcase
      end
      stream.flush();
    endtask

    task test_random();
      int width;
      int height;
      cycle_limit = 600000;
      width  = random.range(1, 128);
      height = random.range(1, min2(128, 2 * (512 / ((width + 1) / 2))));
      start(width, height);
      for (int round = 0; round < 3; round++) begin
        if (round > 0) begin
          wait_quiet();
          width  = random.range(1, 128);
          height = random.range(1, min2(128, 2 * (512 / ((width + 1) / 2))));
          set_screen(width, height);
          set_pool_blocks(round % 2, random.chance(50) ? random.range(2049, 2080) : 4096);
          set_prim_batches(random.range(0, 1), random.chance(50) ? random.range(1, 8) : 600);
        end
        note($sformatf("round %0d: screen %0d by %0d", round, width, height));
        l2.aw_ready_percent   = random.range(20, 100);
        l2.w_ready_percent    = random.range(20, 100);
        l2.response_delay_max = random.range(0, 80);
        l2.error_period       = random.chance(30) ? random.range(5, 60) : 0;
        source_gap_percent    = random.chance(50) ? random.range(0, 60) : 0;
        for (int s = 0; s < 16; s++) begin
          if (random.chance(80)) begin
            stream.state(stream.random_state(s, width, height));
          end
        end
        random_traffic(random.range(200, 450));
        if (random.chance(40)) begin
          wait_accepted(accepted_beats + random.range(100, 1500));
          if (random.chance(50)) begin
            pulse_rst_n(4);
          end else begin
            pulse_presetn(4);
          end
        end
        end_checks($sformatf("random round %0d", round));
        source_gap_percent = 0;
        l2.error_period    = 0;
      end
    endtask
