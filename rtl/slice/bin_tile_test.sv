// ============================================================================
// bin_tile_test.sv  Tile walk, discard test and bank queues
// ============================================================================

module bin_tile_test #(
  parameter int TILES_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  cfg_width,
  input  logic        range_valid,
  input  logic        range_close,
  input  logic [5:0]  range_index,
  input  logic        range_empty,
  input  logic        range_one_group,
  input  logic        range_row_fits,
  input  logic [7:0]  range_x_lo,
  input  logic [7:0]  range_x_hi,
  input  logic [7:0]  range_y_lo,
  input  logic [7:0]  range_y_hi,
  input  logic [8:0]  range_row_base,
  input  logic        range_test,
  input  logic        range_inclusive,
  input  logic [3:0]  range_rect_enable,
  input  logic [31:0] range_rect_x_lo,
  input  logic [31:0] range_rect_x_hi,
  input  logic [31:0] range_rect_y_lo,
  input  logic [31:0] range_rect_y_hi,
  output logic        range_take,
  output logic [1:0]  queue_valid,
  output logic [1:0]  queue_tile,
  output logic [1:0]  queue_close,
  output logic [15:0] queue_addr,
  output logic [11:0] queue_bit,
  input  logic [1:0]  queue_pop
);

  localparam int T          = TILES_PER_CYCLE;
  localparam int SLOTS      = (T + 1) / 2;
  localparam int DEPTH      = 2 * SLOTS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ==========================================================================
  // Walk
  // ==========================================================================

  logic [6:0] stride;
  logic       walking;
  logic       walk_last;
  logic [7:0] walk_x;
  logic [7:0] walk_y;
  logic [8:0] walk_base;
  logic       queue_stall;
  logic       emit;
  logic [7:0] group_x;
  logic [7:0] group_y;
  logic [8:0] group_base;
  logic       group_last;
  logic [7:0] next_x;
  logic [7:0] after_x;
  logic       row_end;

  always_ff @(posedge clk) begin
    stride <= 7'((cfg_width + 8'd1) >> 1);
  end

  // First group from the range register
  assign group_x    = walking ? walk_x    : range_x_lo;
  assign group_y    = walking ? walk_y    : range_y_lo;
  assign group_base = walking ? walk_base : range_row_base;
  assign group_last = walking ? walk_last : range_one_group;

  assign emit       = range_valid & ~queue_stall;
  assign range_take = emit & group_last;

  // Next group
  assign next_x  = group_x + 8'(T);
  assign after_x = group_x + 8'(2 * T);
  assign row_end = $signed(next_x) > $signed(range_x_hi);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else if (emit) begin
      walking <= ~group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      if (row_end) begin
        walk_x    <= range_x_lo;
        walk_y    <= group_y + 8'd1;
        walk_base <= group_base + 9'(stride);
        walk_last <= (group_y + 8'd1 == range_y_hi) & range_row_fits;
      end else begin
        walk_x    <= next_x;
        walk_y    <= group_y;
        walk_base <= group_base;
        walk_last <= (group_y == range_y_hi) & ($signed(after_x) > $signed(range_x_hi));
      end
    end
  end

  // ==========================================================================
  // Discard test
  // ==========================================================================

  logic [3:0]   rect_in_y;
  logic [T-1:0] tile_kept;
  logic [8:0]   tile_index [T];

  // Rows inside each rectangle
  for (genvar k = 0; k < 4; k++) begin : g_rect_y
    assign rect_in_y[k] = ($signed(group_y) >= $signed(range_rect_y_lo[8*k +: 8])) &
                          ($signed(group_y) <= $signed(range_rect_y_hi[8*k +: 8]));
  end

  // Tiles of the group
  for (genvar j = 0; j < T; j++) begin : g_tile
    logic [8:0] column;
    logic [3:0] hit;
    logic       in_range;
    logic       kept;

    assign column   = {group_x[7], group_x} + 9'(j);
    assign in_range = ~range_empty & ($signed(column) <= $signed({range_x_hi[7], range_x_hi}));

    for (genvar k = 0; k < 4; k++) begin : g_rect_x
      assign hit[k] = range_rect_enable[k] & rect_in_y[k] &
                      ($signed(column) >= $signed({range_rect_x_lo[8*k+7], range_rect_x_lo[8*k +: 8]})) &
                      ($signed(column) <= $signed({range_rect_x_hi[8*k+7], range_rect_x_hi[8*k +: 8]}));
    end

    assign kept          = ~range_test | (range_inclusive ? (|hit) : ~(|hit));
    assign tile_kept[j]  = in_range & kept;
    assign tile_index[j] = group_base + 9'(group_x) + 9'(j);
  end

  // ==========================================================================
  // Test register
  // ==========================================================================

  // Slot m of a bank: tile 2m or 2m+1, by the parity of the first tile
  logic               test_valid;
  logic               test_close;
  logic [5:0]         test_bit;
  logic [2*SLOTS-1:0] test_slot_valid;
  logic [7:0]         test_slot_addr [2*SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else if (!queue_stall) begin
      test_valid <= range_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!queue_stall) begin
      test_close <= range_close & group_last;
      test_bit   <= range_index;
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < SLOTS; m++) begin
          if ((b != 0) == tile_index[0][0]) begin
            test_slot_valid[b*SLOTS+m] <= tile_kept[2*m];
            test_slot_addr[b*SLOTS+m]  <= tile_index[2*m][8:1];
          end else if (2 * m + 1 < T) begin
            test_slot_valid[b*SLOTS+m] <= tile_kept[2*m+1];
            test_slot_addr[b*SLOTS+m]  <= tile_index[2*m+1][8:1];
          end else begin
            test_slot_valid[b*SLOTS+m] <= 1'b0;
            test_slot_addr[b*SLOTS+m]  <= tile_index[2*m][8:1];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Bank queues
  // ==========================================================================

  logic [1:0] bank_full;

  assign queue_stall = |bank_full;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] kept_count;
    logic [COUNT_BITS-1:0] write_count;
    logic [COUNT_BITS-1:0] base;
    logic                  push;
    logic                  close_only;
    logic                  entry_tile  [DEPTH];
    logic                  entry_close [DEPTH];
    logic [7:0]            entry_addr  [DEPTH];
    logic [5:0]            entry_bit   [DEPTH];
    logic                  new_tile    [SLOTS];
    logic                  new_close   [SLOTS];
    logic [7:0]            new_addr    [SLOTS];

    // Kept slots in order, close on the last
    always_comb begin
      int p;
      p = 0;
      for (int m = 0; m < SLOTS; m++) begin
        new_tile[m]  = 1'b0;
        new_close[m] = 1'b0;
        new_addr[m]  = test_slot_addr[b*SLOTS];
      end
      for (int m = 0; m < SLOTS; m++) begin
        if (test_slot_valid[b*SLOTS+m]) begin
          new_tile[p] = 1'b1;
          new_addr[p] = test_slot_addr[b*SLOTS+m];
          p = p + 1;
        end
      end
      kept_count = COUNT_BITS'(p);
      if (p > 0) begin
        new_close[p-1] = test_close;
      end else begin
        new_close[0] = test_close;
      end
    end

    // Count
    assign push        = test_valid & ~queue_stall;
    assign close_only  = test_close & (kept_count == '0);
    assign write_count = push ? (kept_count + COUNT_BITS'(close_only)) : '0;
    assign base        = count - COUNT_BITS'(queue_pop[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= base + write_count;
      end
    end

    // Shift and append
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (COUNT_BITS'(i) < base) begin
          if (queue_pop[b] && i + 1 < DEPTH) begin
            entry_tile[i]  <= entry_tile[i+1];
            entry_close[i] <= entry_close[i+1];
            entry_addr[i]  <= entry_addr[i+1];
            entry_bit[i]   <= entry_bit[i+1];
          end
        end else begin
          for (int m = 0; m < SLOTS; m++) begin
            if (COUNT_BITS'(i) == base + COUNT_BITS'(m)) begin
              entry_tile[i]  <= new_tile[m];
              entry_close[i] <= new_close[m];
              entry_addr[i]  <= new_addr[m];
              entry_bit[i]   <= test_bit;
            end
          end
        end
      end
    end

    // Head
    assign bank_full[b]         = count > COUNT_BITS'(DEPTH - SLOTS);
    assign queue_valid[b]       = (count != '0);
    assign queue_tile[b]        = entry_tile[0];
    assign queue_close[b]       = entry_close[0];
    assign queue_addr[8*b +: 8] = entry_addr[0];
    assign queue_bit[6*b +: 6]  = entry_bit[0];
  end

endmodule
