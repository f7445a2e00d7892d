// ============================================================================
// bin_tb_pkg.sv  L2 memory, list reader and stream builder
// ============================================================================

`ifndef BIN_TB_PKG_SV
`define BIN_TB_PKG_SV

package bin_tb_pkg;

  import bin_model_pkg::*;

  // ==========================================================================
  // Report
  // ==========================================================================

  int unsigned failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("bench: %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64*, so that a seed gives the same stream in every simulator
  class bin_random;

    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == '0) begin
        state = 64'h1;
      end
      repeat (4) void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction

  endclass

  // ==========================================================================
  // Set configuration
  // ==========================================================================

  typedef struct {
    longint unsigned pool_base;
    int unsigned     pool_blocks;
    longint unsigned list_end_base;
    longint unsigned prim_base;
    int unsigned     prim_batches;
  } bin_set_config_t;

  localparam int REGION_POOL     = 0;
  localparam int REGION_LIST_END = 1;
  localparam int REGION_PRIM     = 2;
  localparam int LIST_END_BYTES  = 8 * LISTS;

  // ==========================================================================
  // L2 memory
  // ==========================================================================

  class bin_l2_memory;

    logic [127:0]    lines [longint unsigned];
    logic [15:0]     fill [2][longint unsigned];
    int unsigned     fill_writes [2][3];
    bin_set_config_t sets [2];
    bit              held [2];
    longint unsigned writes;

    function new();
      for (int s = 0; s < 2; s++) begin
        sets[s] = '{default: 0};
        held[s] = 1'b0;
      end
      writes = 0;
      forget();
    endfunction

    function int region(longint unsigned address, output int set);
      set = 0;
      for (int s = 0; s < 2; s++) begin
        if (address >= sets[s].pool_base &&
            address < sets[s].pool_base + 256 * longint'(sets[s].pool_blocks)) begin
          set = s;
          return REGION_POOL;
        end
        if (address >= sets[s].list_end_base &&
            address < sets[s].list_end_base + LIST_END_BYTES) begin
          set = s;
          return REGION_LIST_END;
        end
        if (address >= sets[s].prim_base &&
            address < sets[s].prim_base + 256 * longint'(sets[s].prim_batches)) begin
          set = s;
          return REGION_PRIM;
        end
      end
      return -1;
    endfunction

    function void write(longint unsigned address, logic [127:0] data, logic [15:0] strobe);
      int              set;
      int              kind;
      longint unsigned line;
      logic [127:0]    old;

      writes++;
      line = address >> 4;
      if (address[3:0] != 4'h0) begin
        fail($sformatf("AXI write to unaligned address 0x%010h", address));
      end

      // Byte merge
      old = lines.exists(line) ? lines[line] : '0;
      for (int b = 0; b < 16; b++) begin
        if (strobe[b]) begin
          old[8*b +: 8] = data[8*b +: 8];
        end
      end
      lines[line] = old;

      kind = region(address, set);
      if (kind < 0) begin
        fail($sformatf("AXI write to 0x%010h, outside every configured table", address));
        return;
      end
      if (held[set]) begin
        fail($sformatf("AXI write to 0x%010h in held set %0d", address, set));
      end
      if (fill[set].exists(line)) begin
        fail($sformatf("AXI write to 0x%010h twice in one frame of set %0d", address, set));
      end
      if (kind != REGION_PRIM && strobe != 16'hFFFF) begin
        fail($sformatf("AXI write to 0x%010h with strobes 0x%04h", address, strobe));
      end
      if (kind == REGION_PRIM && !(strobe inside {16'h000F, 16'h00FF, 16'h0FFF, 16'hFFFF})) begin
        fail($sformatf("primitive-table write to 0x%010h with strobes 0x%04h", address, strobe));
      end
      fill[set][line] = strobe;
      fill_writes[set][kind]++;
    endfunction

    // A set's frame is over: its writes may be repeated by a later frame
    function void release_set(int set);
      fill[set].delete();
      for (int k = 0; k < 3; k++) begin
        fill_writes[set][k] = 0;
      end
      held[set] = 1'b0;
    endfunction

    function void forget();
      release_set(0);
      release_set(1);
    endfunction

    // Line written by the set's current frame
    function bit fetch(int set, longint unsigned address, output logic [127:0] data,
                       output logic [15:0] strobe);
      longint unsigned line;
      line = address >> 4;
      data = '0;
      strobe = '0;
      if (!fill[set].exists(line)) begin
        return 1'b0;
      end
      data   = lines[line];
      strobe = fill[set][line];
      return 1'b1;
    endfunction

  endclass

  // ==========================================================================
  // List reader and frame check
  // ==========================================================================

  class bin_checker;

    bin_l2_memory    memory;
    longint unsigned entries_stored;
    longint unsigned entries_dropped;
    longint unsigned ids_dropped;
    int unsigned     frames_checked;
    int unsigned     small_pool_frames;
    int unsigned     last_shared_blocks;

    function new(bin_l2_memory memory);
      this.memory = memory;
      reset();
    endfunction

    function void reset();
      entries_stored     = 0;
      entries_dropped    = 0;
      ids_dropped        = 0;
      frames_checked     = 0;
      small_pool_frames  = 0;
      last_shared_blocks = 0;
    endfunction

    function void check_frame(bin_frame frame);
      int              set;
      bin_set_config_t set_config;
      int unsigned     failures_before;
      bit              block_used [int unsigned];
      int unsigned     shared_used;
      int unsigned     highest_block;
      int unsigned     stored_total;
      int unsigned     dropped_total;
      int unsigned     beats;
      logic [127:0]    data;
      logic [15:0]     strobe;
      logic [63:0]     word;
      int unsigned     last;
      int unsigned     count;
      int unsigned     block;
      int unsigned     stored;
      int unsigned     expected_size;
      int unsigned     slots;
      int unsigned     size;
      int unsigned     present;
      bin_entry_t      entry;
      string           name;

      set             = frame.set_index();
      set_config      = memory.sets[set];
      failures_before = failures;
      name            = $sformatf("frame %0d (set %0d)", frame.number, set);
      shared_used     = 0;
      highest_block   = 0;
      stored_total    = 0;
      dropped_total   = 0;

      // Lists
      for (int l = 0; l < LISTS; l++) begin
        if (failures > failures_before + 8) begin
          break;
        end
        expected_size = frame.lists[l].size();
        if (!memory.fetch(set, set_config.list_end_base + 8 * l, data, strobe)) begin
          fail($sformatf("%s: list-end word of list %0d not written", name, l));
          continue;
        end
        word  = (l % 2 == 1) ? data[127:64] : data[63:0];
        last  = int'(word[23:0]);
        count = int'(word[27:24]);
        if (word[63:28] != '0) begin
          fail($sformatf("%s: list-end word %0d has upper bits 0x%016h", name, l, word));
        end

        stored = 0;
        if (count == 0) begin
          if (last != l) begin
            fail($sformatf("%s: empty list %0d ends at block %0d", name, l, last));
          end
        end else begin
          block = l;
          forever begin
            slots = (block == last) ? count : BLOCK_ENTRIES;
            for (int e = 0; e < slots; e++) begin
              if (!memory.fetch(set, set_config.pool_base + 256 * longint'(block) + 16 * e, data, strobe)) begin
                fail($sformatf("%s: list %0d entry %0d (block %0d slot %0d) not written",
                               name, l, stored, block, e));
                break;
              end
              if (stored >= expected_size) begin
                fail($sformatf("%s: list %0d holds more than the %0d expected entries",
                               name, l, expected_size));
                break;
              end
              entry = frame.lists[l][stored];
              if (data[63:0] != entry.mask || data[79:64] != entry.batch[15:0] ||
                  data[90:80] != l[10:0] || data[127:91] != '0) begin
                fail($sformatf("%s: list %0d entry %0d is mask 0x%016h batch %0d list %0d, expected mask 0x%016h batch %0d",
                               name, l, stored, data[63:0], data[79:64], data[90:80], entry.mask, entry.batch));
              end
              stored++;
            end
            if (block == last || failures > failures_before + 8) begin
              break;
            end
            if (!memory.fetch(set, set_config.pool_base + 256 * longint'(block) + 240, data, strobe)) begin
              fail($sformatf("%s: list %0d link of block %0d not written", name, l, block));
              break;
            end
            block = int'(data[23:0]);
            if (data[127:24] != '0) begin
              fail($sformatf("%s: list %0d link has upper bits set", name, l));
            end
            if (block < FIRST_SHARED || block >= set_config.pool_blocks || block_used.exists(block)) begin
              fail($sformatf("%s: list %0d links to block %0d", name, l, block));
              break;
            end
            block_used[block] = 1'b1;
            shared_used++;
            if (block > highest_block) begin
              highest_block = block;
            end
          end
        end

        // Pool limits keep a whole-block prefix of the list
        if (stored < expected_size) begin
          if (stored % BLOCK_ENTRIES != 0 || (stored == 0 && l < set_config.pool_blocks)) begin
            fail($sformatf("%s: list %0d holds %0d of %0d entries", name, l, stored, expected_size));
          end
          if (set_config.pool_blocks <= FIRST_SHARED && stored != frame.small_pool_entries(l, set_config.pool_blocks)) begin
            fail($sformatf("%s: list %0d holds %0d entries with a pool of %0d blocks",
                           name, l, stored, set_config.pool_blocks));
          end
          dropped_total += expected_size - stored;
        end
        stored_total += stored;
      end

      // Shared blocks
      if (shared_used != 0 && highest_block != FIRST_SHARED + shared_used - 1) begin
        fail($sformatf("%s: %0d shared blocks used, the highest is %0d", name, shared_used, highest_block));
      end
      if (dropped_total == 0 && shared_used != frame.shared_blocks()) begin
        fail($sformatf("%s: %0d shared blocks used, %0d expected", name, shared_used, frame.shared_blocks()));
      end
      if (dropped_total != 0) begin
        if (set_config.pool_blocks > FIRST_SHARED) begin
          if (frame.shared_blocks() <= set_config.pool_blocks - FIRST_SHARED) begin
            fail($sformatf("%s: %0d entries dropped from a pool large enough", name, dropped_total));
          end
          if (shared_used != set_config.pool_blocks - FIRST_SHARED) begin
            fail($sformatf("%s: %0d entries dropped with %0d of %0d shared blocks used",
                           name, dropped_total, shared_used, set_config.pool_blocks - FIRST_SHARED));
          end
        end
      end
      if (set_config.pool_blocks <= FIRST_SHARED) begin
        small_pool_frames++;
      end
      last_shared_blocks = shared_used;

      // Primitive table
      beats = 0;
      for (int unsigned k = 0; k < frame.kept_batches(set_config.prim_batches); k++) begin
        size = frame.batch_sizes[k];
        for (int j = 0; 4 * j < size; j++) begin
          present = (size - 4 * j > 4) ? 4 : size - 4 * j;
          if (!memory.fetch(set, set_config.prim_base + 256 * longint'(k) + 16 * j, data, strobe)) begin
            fail($sformatf("%s: primitive table beat %0d of batch %0d not written", name, j, k));
            continue;
          end
          beats++;
          if (strobe != 16'((1 << (4 * present)) - 1)) begin
            fail($sformatf("%s: primitive table beat %0d of batch %0d has strobes 0x%04h",
                           name, j, k, strobe));
          end
          for (int i = 0; i < present; i++) begin
            if (data[32*i +: 32] != frame.id(k, 4 * j + i)) begin
              fail($sformatf("%s: primitive %0d of batch %0d has ID 0x%08h, expected 0x%08h",
                             name, 4 * j + i, k, data[32*i +: 32], frame.id(k, 4 * j + i)));
            end
          end
        end
      end
      // Write counts
      if (memory.fill_writes[set][REGION_LIST_END] != LISTS / 2) begin
        fail($sformatf("%s: %0d list-end beats written", name, memory.fill_writes[set][REGION_LIST_END]));
      end
      if (memory.fill_writes[set][REGION_PRIM] != frame.prim_beats(set_config.prim_batches)) begin
        fail($sformatf("%s: %0d primitive-table beats written, %0d expected",
                       name, memory.fill_writes[set][REGION_PRIM], frame.prim_beats(set_config.prim_batches)));
      end
      if (memory.fill_writes[set][REGION_POOL] != stored_total + shared_used) begin
        fail($sformatf("%s: %0d pool writes, %0d entries and %0d links found",
                       name, memory.fill_writes[set][REGION_POOL], stored_total, shared_used));
      end

      entries_stored  += stored_total;
      entries_dropped += dropped_total;
      ids_dropped     += frame.ids_dropped(set_config.prim_batches);
      frames_checked++;
      note($sformatf("%s checked: %0d batches, %0d primitives, %0d entries stored, %0d dropped, %0d shared blocks",
                     name, frame.batches(), frame.primitives, stored_total, dropped_total, shared_used));
    endfunction

  endclass

  // ==========================================================================
  // Stream builder
  // ==========================================================================

  class bin_stream;

    bin_beat_t   beats[$];
    bin_random   random;
    int unsigned made;

    function new(bin_random random);
      this.random = random;
      made        = 0;
    endfunction

    // Distinct IDs with every byte lane busy
    function logic [31:0] next_id();
      made++;
      return made * 32'h9E37_79B1;
    endfunction

    function void push(logic [1:0] kind, logic [127:0] data);
      beats.push_back('{kind: kind, data: data});
    endfunction

    function void add_primitive(bin_rect_t box, int slot);
      logic [127:0] data;
      data         = primitive_data(box, slot, next_id());
      data[63:54]  = random.next();
      data[127:96] = random.next();
      push(KIND_PRIMITIVE, data);
    endfunction

    function void state(logic [255:0] word);
      push(KIND_STATE_LOW, word[127:0]);
      push(KIND_STATE_HIGH, word[255:128]);
    endfunction

    function void flush();
      push(KIND_FLUSH, random.wide());
    endfunction

    function bin_rect_t screen_rect(int width, int height);
      return make_rect(0, 0, TILE_PIXELS * width - 1, TILE_PIXELS * height - 1);
    endfunction

    // State with the screen as scissor and no rectangle enabled
    function void plain_state(int slot, int width, int height);
      bin_rect_t rects[4];
      foreach (rects[r]) begin
        rects[r] = make_rect(0, 0, 0, 0);
      end
      state(state_word(screen_rect(width, height), rects, 4'b0000, 1'b0, slot, 5'b00000));
    endfunction

    function bin_rect_t random_rect(int width, int height);
      int x0;
      int y0;
      x0 = random.range(0, TILE_PIXELS * width + 40);
      y0 = random.range(0, TILE_PIXELS * height + 40);
      return make_rect(x0, y0, x0 + random.range(-8, 900), y0 + random.range(-8, 600));
    endfunction

    function logic [255:0] random_state(int slot, int width, int height);
      bin_rect_t rects[4];
      bin_rect_t scissor;
      foreach (rects[r]) begin
        rects[r] = random_rect(width, height);
        if (random.chance(15)) begin
          rects[r] = make_rect(random.range(0, 4095), random.range(0, 4095),
                               random.range(0, 4095), random.range(0, 4095));
        end
      end
      scissor = random.chance(50) ? screen_rect(width, height) : random_rect(width, height);
      if (random.chance(20)) begin
        scissor = make_rect(0, 0, 4095, 4095);
      end
      return state_word(scissor, rects, 4'(random.next()), random.next() % 2 == 1, slot,
                        5'(random.next()));
    endfunction

    // Box of random size, from a few pixels to the whole screen and beyond it
    function bin_rect_t random_box(int width, int height);
      int x0;
      int y0;
      int size;
      case (random.range(0, 9))
        0, 1, 2, 3: size = random.range(1, 40);
        4, 5, 6:    size = random.range(30, 300);
        7:          size = random.range(200, 2000);
        8:          return make_rect(random.range(0, 4095), random.range(0, 4095),
                                     random.range(0, 4095), random.range(0, 4095));
        default:    return make_rect(random.range(0, 40), random.range(0, 40),
                                     TILE_PIXELS * width + random.range(-40, 80),
                                     TILE_PIXELS * height + random.range(-40, 80));
      endcase
      x0 = random.range(0, TILE_PIXELS * width + 16);
      y0 = random.range(0, TILE_PIXELS * height + 16);
      return make_rect(x0, y0, min2(4095, x0 + random.range(0, size)), min2(4095, y0 + random.range(0, size)));
    endfunction

    // Triangle strips of a mesh: boxes of 2 to 32 pixels, each sharing
    // tiles with the one before
    function void mesh(int count, int slot, int width, int height);
      int screen_x;
      int screen_y;
      int x;
      int y;
      int step;
      int rows;
      int length;
      int x0;
      int y0;
      int x1;
      int y1;
      int emitted;

      screen_x = TILE_PIXELS * width;
      screen_y = TILE_PIXELS * height;
      emitted  = 0;
      x        = random.range(0, screen_x - 1);
      y        = random.range(0, screen_y - 1);
      while (emitted < count) begin
        step   = random.range(2, 16);
        rows   = random.range(2, 32);
        length = random.range(24, 160);
        for (int i = 0; i < length && emitted < count; i++) begin
          x0 = x + i * step + random.range(0, 1);
          x1 = x0 + 2 * step - 1 - random.range(0, 2);
          y0 = y + random.range(0, 2);
          y1 = y0 + rows - 1 - random.range(0, 2);
          if (x1 < x0) begin
            x1 = x0;
          end
          if (y1 < y0) begin
            y1 = y0;
          end
          if (x0 >= screen_x) begin
            break;
          end
          add_primitive(make_rect(x0, y0, min2(x1, 4095), min2(y1, 4095)), slot);
          emitted++;
        end

        // Next strip below this one, or elsewhere now and then
        y = y + rows;
        if (y >= screen_y || random.chance(10)) begin
          x = random.range(0, screen_x - 1);
          y = random.range(0, screen_y - 1);
        end else begin
          x = max2(0, x + random.range(-64, 64));
        end
      end
    endfunction

    // 8x8 boxes at random places, none sharing a tile with another of its batch
    function void scattered(int count, int slot, int width, int height);
      bit taken [LISTS];
      int lists[$];
      int x0;
      int y0;
      bit clash;
      foreach (taken[l]) begin
        taken[l] = 1'b0;
      end
      for (int i = 0; i < count; i++) begin
        if (i % BATCH_SIZE == 0) begin
          foreach (taken[l]) begin
            taken[l] = 1'b0;
          end
        end
        do begin
          x0 = random.range(0, TILE_PIXELS * width - 8);
          y0 = random.range(0, TILE_PIXELS * height - 8);
          kept_lists(primitive_data(make_rect(x0, y0, x0 + 7, y0 + 7), 0, 0), 1'b0, '0,
                     width, height, lists);
          clash = 1'b0;
          foreach (lists[k]) begin
            clash |= taken[lists[k]];
          end
        end while (clash);
        foreach (lists[k]) begin
          taken[lists[k]] = 1'b1;
        end
        add_primitive(make_rect(x0, y0, x0 + 7, y0 + 7), slot);
      end
    endfunction

  endclass

endpackage

`endif
