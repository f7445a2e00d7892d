// ============================================================================
// bin_model_pkg.sv  Reference model of the tile binner
// ============================================================================

`ifndef BIN_MODEL_PKG_SV
`define BIN_MODEL_PKG_SV

package bin_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LISTS         = 2048;
  localparam int SLOTS         = 64;
  localparam int BATCH_SIZE    = 64;
  localparam int BLOCK_ENTRIES = 15;
  localparam int FIRST_SHARED  = 2048;
  localparam int TILE_PIXELS   = 32;

  localparam logic [1:0] KIND_PRIMITIVE  = 2'd0;
  localparam logic [1:0] KIND_STATE_LOW  = 2'd1;
  localparam logic [1:0] KIND_STATE_HIGH = 2'd2;
  localparam logic [1:0] KIND_FLUSH      = 2'd3;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    int x0;
    int y0;
    int x1;
    int y1;
  } bin_rect_t;

  typedef struct {
    logic [1:0]   kind;
    logic [127:0] data;
  } bin_beat_t;

  typedef struct {
    int unsigned batch;
    logic [63:0] mask;
  } bin_entry_t;

  // ==========================================================================
  // Field packing
  // ==========================================================================

  function automatic bin_rect_t make_rect(int x0, int y0, int x1, int y1);
    bin_rect_t rect;
    rect.x0 = x0;
    rect.y0 = y0;
    rect.x1 = x1;
    rect.y1 = y1;
    return rect;
  endfunction

  function automatic bin_rect_t unpack_rect(logic [47:0] field);
    return make_rect(int'(field[11:0]), int'(field[23:12]), int'(field[35:24]), int'(field[47:36]));
  endfunction

  function automatic logic [47:0] pack_rect(bin_rect_t rect);
    return {rect.y1[11:0], rect.x1[11:0], rect.y0[11:0], rect.x0[11:0]};
  endfunction

  function automatic bit rect_empty(bin_rect_t rect);
    return rect.x0 > rect.x1 || rect.y0 > rect.y1;
  endfunction

  function automatic logic [127:0] primitive_data(bin_rect_t box, int slot, logic [31:0] id);
    logic [127:0] data;
    data        = '0;
    data[47:0]  = pack_rect(box);
    data[51:48] = slot[5:2];
    data[53:52] = slot[1:0];
    data[95:64] = id;
    return data;
  endfunction

  function automatic int primitive_slot(logic [127:0] data);
    return int'({data[51:48], data[53:52]});
  endfunction

  function automatic logic [255:0] state_word(bin_rect_t scissor, bin_rect_t rects[4],
                                              logic [3:0] enable, bit inclusive, int slot,
                                              logic [4:0] reserved);
    logic [255:0] word;
    word          = '0;
    word[47:0]    = pack_rect(scissor);
    for (int r = 0; r < 4; r++) begin
      word[48*(r+1) +: 48] = pack_rect(rects[r]);
    end
    word[243:240] = enable;
    word[244]     = inclusive;
    word[250:245] = slot[5:0];
    word[255:251] = reserved;
    return word;
  endfunction

  // ==========================================================================
  // Tiles and lists
  // ==========================================================================

  function automatic int list_of_tile(int tx, int ty, int width);
    int slice;
    int index;
    slice = 2 * (ty % 2) + (tx % 2);
    index = (ty / 2) * ((width + 1) / 2) + (tx / 2);
    return 512 * slice + index;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Box clipped to the screen and, for a written slot, to the scissor
  function automatic bin_rect_t clipped_box(logic [127:0] data, bit written,
                                            logic [255:0] state, int width, int height);
    bin_rect_t box;
    bin_rect_t scissor;
    box    = unpack_rect(data[47:0]);
    box.x1 = min2(box.x1, TILE_PIXELS * width - 1);
    box.y1 = min2(box.y1, TILE_PIXELS * height - 1);
    if (written) begin
      scissor = unpack_rect(state[47:0]);
      box.x0  = max2(box.x0, scissor.x0);
      box.y0  = max2(box.y0, scissor.y0);
      box.x1  = min2(box.x1, scissor.x1);
      box.y1  = min2(box.y1, scissor.y1);
    end
    return box;
  endfunction

  // Lists of the tiles that survive the discard test
  function automatic void kept_lists(logic [127:0] data, bit written, logic [255:0] state,
                                     int width, int height, ref int lists[$]);
    bin_rect_t  box;
    bin_rect_t  rects[4];
    logic [3:0] enable;
    bit         inclusive;
    bit         tested;
    bit         keep;
    int         px0;
    int         py0;
    int         px1;
    int         py1;

    lists.delete();
    box = clipped_box(data, written, state, width, height);
    if (rect_empty(box)) begin
      return;
    end

    enable    = state[243:240];
    inclusive = state[244];
    tested    = written && (enable != 4'b0000);
    for (int r = 0; r < 4; r++) begin
      rects[r] = unpack_rect(state[48*(r+1) +: 48]);
    end

    for (int ty = box.y0 / TILE_PIXELS; ty <= box.y1 / TILE_PIXELS; ty++) begin
      for (int tx = box.x0 / TILE_PIXELS; tx <= box.x1 / TILE_PIXELS; tx++) begin
        px0  = max2(box.x0, TILE_PIXELS * tx);
        px1  = min2(box.x1, TILE_PIXELS * tx + TILE_PIXELS - 1);
        py0  = max2(box.y0, TILE_PIXELS * ty);
        py1  = min2(box.y1, TILE_PIXELS * ty + TILE_PIXELS - 1);
        keep = 1'b1;

        // Exclusive: one rectangle must hold all of the tile's part
        if (tested && !inclusive) begin
          for (int r = 0; r < 4; r++) begin
            if (enable[r] && px0 >= rects[r].x0 && px1 <= rects[r].x1 &&
                py0 >= rects[r].y0 && py1 <= rects[r].y1) begin
              keep = 1'b0;
            end
          end
        end

        // Inclusive: some rectangle must overlap the tile's part. An empty
        // rectangle whose edges cross inside the part passes the edge compares.
        if (tested && inclusive) begin
          keep = 1'b0;
          for (int r = 0; r < 4; r++) begin
            if (enable[r] && !rect_empty(rects[r]) && px0 <= rects[r].x1 && px1 >= rects[r].x0 &&
                py0 <= rects[r].y1 && py1 >= rects[r].y0) begin
              keep = 1'b1;
            end
          end
        end

        if (keep) begin
          lists.push_back(list_of_tile(tx, ty, width));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Expected frame
  // ==========================================================================

  class bin_frame;

    int unsigned number;
    int unsigned width;
    int unsigned height;
    int unsigned batch_sizes[$];
    logic [31:0] ids[$];
    bin_entry_t  lists[LISTS][$];
    int unsigned primitives;
    int unsigned unwritten;

    function new(int unsigned number, int unsigned width, int unsigned height);
      this.number = number;
      this.width  = width;
      this.height = height;
      primitives  = 0;
      unwritten   = 0;
    endfunction

    function int unsigned set_index();
      return number % 2;
    endfunction

    function int unsigned batches();
      return batch_sizes.size();
    endfunction

    function logic [31:0] id(int unsigned batch, int unsigned index);
      return ids[BATCH_SIZE * batch + index];
    endfunction

    function int unsigned entries();
      int unsigned total;
      total = 0;
      for (int l = 0; l < LISTS; l++) begin
        total += lists[l].size();
      end
      return total;
    endfunction

    // Blocks taken from the shared counter when the pool is large enough
    function int unsigned shared_blocks();
      int unsigned total;
      total = 0;
      for (int l = 0; l < LISTS; l++) begin
        if (lists[l].size() > BLOCK_ENTRIES) begin
          total += (lists[l].size() - 1) / BLOCK_ENTRIES;
        end
      end
      return total;
    endfunction

    // Entries of list L that a pool of at most 2048 blocks keeps
    function int unsigned small_pool_entries(int l, int unsigned pool_blocks);
      if (l >= pool_blocks) begin
        return 0;
      end
      return (lists[l].size() > BLOCK_ENTRIES) ? BLOCK_ENTRIES : lists[l].size();
    endfunction

    function int unsigned kept_batches(int unsigned prim_batches);
      return (batches() < prim_batches) ? batches() : prim_batches;
    endfunction

    function int unsigned ids_dropped(int unsigned prim_batches);
      int unsigned total;
      total = 0;
      for (int unsigned k = prim_batches; k < batches(); k++) begin
        total += batch_sizes[k];
      end
      return total;
    endfunction

    function int unsigned prim_beats(int unsigned prim_batches);
      int unsigned total;
      total = 0;
      for (int unsigned k = 0; k < kept_batches(prim_batches); k++) begin
        total += (batch_sizes[k] + 3) / 4;
      end
      return total;
    endfunction

  endclass

  // ==========================================================================
  // Stream model
  // ==========================================================================

  class bin_model;

    int unsigned  width;
    int unsigned  height;
    logic [255:0] slot_state [SLOTS];
    bit           slot_written [SLOTS];
    bit           low_held;
    logic [127:0] low_beat;

    bin_frame     frame;
    int unsigned  open_count;
    logic [63:0]  open_mask [LISTS];
    int           open_lists[$];
    bin_frame     finished[$];

    // Totals since rst_n
    longint unsigned primitives;
    longint unsigned state_packets;
    longint unsigned batches;
    longint unsigned unwritten;
    longint unsigned stray;
    int unsigned     frames_ended;

    function new(int unsigned width, int unsigned height);
      this.width  = width;
      this.height = height;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s]   = '0;
        slot_written[s] = 1'b0;
      end
      for (int l = 0; l < LISTS; l++) begin
        open_mask[l] = '0;
      end
      low_held      = 1'b0;
      low_beat      = '0;
      open_count    = 0;
      open_lists.delete();
      finished.delete();
      primitives    = 0;
      state_packets = 0;
      batches       = 0;
      unwritten     = 0;
      stray         = 0;
      frames_ended  = 0;
      frame         = new(0, width, height);
    endfunction

    function void set_screen(int unsigned width, int unsigned height);
      this.width   = width;
      this.height  = height;
      frame.width  = width;
      frame.height = height;
    endfunction

    function bit open_batch_empty();
      return open_count == 0;
    endfunction

    function void beat(logic [1:0] kind, logic [127:0] data);
      case (kind)
        KIND_PRIMITIVE:  add_primitive(data);
        KIND_STATE_LOW:  state_low(data);
        KIND_STATE_HIGH: state_high(data);
        default:         flush();
      endcase
    endfunction

    function void state_low(logic [127:0] data);
      if (low_held) begin
        stray++;
      end
      low_held = 1'b1;
      low_beat = data;
    endfunction

    function void state_high(logic [127:0] data);
      logic [255:0] word;
      int           slot;
      if (!low_held) begin
        stray++;
        return;
      end
      word               = {data, low_beat};
      slot               = int'(word[250:245]);
      slot_state[slot]   = word;
      slot_written[slot] = 1'b1;
      low_held           = 1'b0;
      state_packets++;
    endfunction

    function void add_primitive(logic [127:0] data);
      int slot;
      int lists[$];
      slot = primitive_slot(data);
      if (!slot_written[slot]) begin
        unwritten++;
        frame.unwritten++;
      end
      kept_lists(data, slot_written[slot], slot_state[slot], width, height, lists);
      foreach (lists[k]) begin
        if (open_mask[lists[k]] == '0) begin
          open_lists.push_back(lists[k]);
        end
        open_mask[lists[k]][open_count] = 1'b1;
      end
      frame.ids.push_back(data[95:64]);
      frame.primitives++;
      primitives++;
      open_count++;
      if (open_count == BATCH_SIZE) begin
        close_batch();
      end
    endfunction

    function void close_batch();
      int unsigned batch;
      batch = frame.batch_sizes.size();
      foreach (open_lists[k]) begin
        frame.lists[open_lists[k]].push_back('{batch: batch, mask: open_mask[open_lists[k]]});
        open_mask[open_lists[k]] = '0;
      end
      open_lists.delete();
      frame.batch_sizes.push_back(open_count);
      open_count = 0;
      batches++;
    endfunction

    function void flush();
      if (open_count != 0) begin
        close_batch();
      end
      finished.push_back(frame);
      frames_ended++;
      frame = new(frames_ended, width, height);
    endfunction

  endclass

endpackage

`endif
