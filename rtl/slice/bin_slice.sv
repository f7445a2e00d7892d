// ============================================================================
// bin_slice.sv  Hardened binning slice
// ============================================================================

module bin_slice #(
  parameter int TILES_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bcast_valid,
  input  logic         bcast_prim,
  input  logic         bcast_close,
  input  logic [5:0]   bcast_index,
  input  logic [47:0]  bcast_box,
  input  logic         bcast_state_ok,
  input  logic [255:0] bcast_state,
  output logic         bcast_credit,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic         drain_last,
  output logic [8:0]   drain_tile,
  output logic [63:0]  drain_mask,
  input  logic [7:0]   cfg_width,
  input  logic [7:0]   cfg_height,
  input  logic [1:0]   cfg_slice,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [7:0] width;
  logic [7:0] height;
  logic [1:0] slice;

  always_ff @(posedge clk) begin
    width  <= cfg_width;
    height <= cfg_height;
    slice  <= cfg_slice;
  end

  // Chains stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  logic         word_take;
  logic         word_valid;
  logic         word_prim;
  logic         word_close;
  logic [5:0]   word_index;
  logic [47:0]  word_box;
  logic         word_state_ok;
  logic [244:0] word_state;

  bin_slice_in u_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bcast_valid    (bcast_valid),
    .bcast_prim     (bcast_prim),
    .bcast_close    (bcast_close),
    .bcast_index    (bcast_index),
    .bcast_box      (bcast_box),
    .bcast_state_ok (bcast_state_ok),
    .bcast_state    (bcast_state[244:0]),
    .bcast_credit   (bcast_credit),
    .word_take      (word_take),
    .word_valid     (word_valid),
    .word_prim      (word_prim),
    .word_close     (word_close),
    .word_index     (word_index),
    .word_box       (word_box),
    .word_state_ok  (word_state_ok),
    .word_state     (word_state)
  );

  // ==========================================================================
  // Footprint
  // ==========================================================================

  logic        range_take;
  logic        range_valid;
  logic        range_close;
  logic [5:0]  range_index;
  logic        range_empty;
  logic        range_one_group;
  logic        range_row_fits;
  logic [7:0]  range_x_lo;
  logic [7:0]  range_x_hi;
  logic [7:0]  range_y_lo;
  logic [7:0]  range_y_hi;
  logic [8:0]  range_row_base;
  logic        range_test;
  logic        range_inclusive;
  logic [3:0]  range_rect_enable;
  logic [31:0] range_rect_x_lo;
  logic [31:0] range_rect_x_hi;
  logic [31:0] range_rect_y_lo;
  logic [31:0] range_rect_y_hi;

  bin_footprint #(
    .TILES_PER_CYCLE (TILES_PER_CYCLE)
  ) u_footprint (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_width         (width),
    .cfg_height        (height),
    .cfg_slice         (slice),
    .word_valid        (word_valid),
    .word_prim         (word_prim),
    .word_close        (word_close),
    .word_index        (word_index),
    .word_box          (word_box),
    .word_state_ok     (word_state_ok),
    .word_state        (word_state),
    .word_take         (word_take),
    .range_take        (range_take),
    .range_valid       (range_valid),
    .range_close       (range_close),
    .range_index       (range_index),
    .range_empty       (range_empty),
    .range_one_group   (range_one_group),
    .range_row_fits    (range_row_fits),
    .range_x_lo        (range_x_lo),
    .range_x_hi        (range_x_hi),
    .range_y_lo        (range_y_lo),
    .range_y_hi        (range_y_hi),
    .range_row_base    (range_row_base),
    .range_test        (range_test),
    .range_inclusive   (range_inclusive),
    .range_rect_enable (range_rect_enable),
    .range_rect_x_lo   (range_rect_x_lo),
    .range_rect_x_hi   (range_rect_x_hi),
    .range_rect_y_lo   (range_rect_y_lo),
    .range_rect_y_hi   (range_rect_y_hi)
  );

  // ==========================================================================
  // Tile test
  // ==========================================================================

  logic [1:0]  queue_valid;
  logic [1:0]  queue_tile;
  logic [1:0]  queue_close;
  logic [15:0] queue_addr;
  logic [11:0] queue_bit;
  logic [1:0]  queue_pop;

  bin_tile_test #(
    .TILES_PER_CYCLE (TILES_PER_CYCLE)
  ) u_tile_test (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_width         (width),
    .range_valid       (range_valid),
    .range_close       (range_close),
    .range_index       (range_index),
    .range_empty       (range_empty),
    .range_one_group   (range_one_group),
    .range_row_fits    (range_row_fits),
    .range_x_lo        (range_x_lo),
    .range_x_hi        (range_x_hi),
    .range_y_lo        (range_y_lo),
    .range_y_hi        (range_y_hi),
    .range_row_base    (range_row_base),
    .range_test        (range_test),
    .range_inclusive   (range_inclusive),
    .range_rect_enable (range_rect_enable),
    .range_rect_x_lo   (range_rect_x_lo),
    .range_rect_x_hi   (range_rect_x_hi),
    .range_rect_y_lo   (range_rect_y_lo),
    .range_rect_y_hi   (range_rect_y_hi),
    .range_take        (range_take),
    .queue_valid       (queue_valid),
    .queue_tile        (queue_tile),
    .queue_close       (queue_close),
    .queue_addr        (queue_addr),
    .queue_bit         (queue_bit),
    .queue_pop         (queue_pop)
  );

  // ==========================================================================
  // Mask update
  // ==========================================================================

  logic [3:0]    mask_ce;
  logic [3:0]    mask_we;
  logic [31:0]   mask_addr;
  logic [255:0]  mask_wd;
  logic [255:0]  mask_rd;
  logic          drain_start;
  logic          drain_buffer;
  logic          drain_done;
  logic          drain_read;
  logic [8:0]    drain_read_tile;
  logic          drain_clear;
  logic [3:0]    drain_clear_group;
  logic [1023:0] touched;

  bin_bin_update u_update (
    .clk               (clk),
    .rst_n             (rst_n),
    .queue_valid       (queue_valid),
    .queue_tile        (queue_tile),
    .queue_close       (queue_close),
    .queue_addr        (queue_addr),
    .queue_bit         (queue_bit),
    .queue_pop         (queue_pop),
    .mask_ce           (mask_ce),
    .mask_we           (mask_we),
    .mask_addr         (mask_addr),
    .mask_wd           (mask_wd),
    .mask_rd           (mask_rd),
    .drain_start       (drain_start),
    .drain_buffer      (drain_buffer),
    .drain_done        (drain_done),
    .drain_read        (drain_read),
    .drain_read_tile   (drain_read_tile),
    .drain_clear       (drain_clear),
    .drain_clear_group (drain_clear_group),
    .touched           (touched)
  );

  // ==========================================================================
  // Drain
  // ==========================================================================

  bin_drain u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .drain_start  (drain_start),
    .drain_buffer (drain_buffer),
    .drain_done   (drain_done),
    .read_valid   (drain_read),
    .read_tile    (drain_read_tile),
    .clear_valid  (drain_clear),
    .clear_group  (drain_clear_group),
    .touched      (touched),
    .mask_rd      (mask_rd),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_last   (drain_last),
    .drain_tile   (drain_tile),
    .drain_mask   (drain_mask)
  );

  // ==========================================================================
  // Mask SRAMs
  // ==========================================================================

  bin_sram_mask u_mask_even0 (
    .clk     (clk),
    .ce_in   (mask_ce[0]),
    .we_in   (mask_we[0]),
    .addr_in (mask_addr[7:0]),
    .wd_in   (mask_wd[63:0]),
    .rd_out  (mask_rd[63:0])
  );

  bin_sram_mask u_mask_odd0 (
    .clk     (clk),
    .ce_in   (mask_ce[1]),
    .we_in   (mask_we[1]),
    .addr_in (mask_addr[15:8]),
    .wd_in   (mask_wd[127:64]),
    .rd_out  (mask_rd[127:64])
  );

  bin_sram_mask u_mask_even1 (
    .clk     (clk),
    .ce_in   (mask_ce[2]),
    .we_in   (mask_we[2]),
    .addr_in (mask_addr[23:16]),
    .wd_in   (mask_wd[191:128]),
    .rd_out  (mask_rd[191:128])
  );

  bin_sram_mask u_mask_odd1 (
    .clk     (clk),
    .ce_in   (mask_ce[3]),
    .we_in   (mask_we[3]),
    .addr_in (mask_addr[31:24]),
    .wd_in   (mask_wd[255:192]),
    .rd_out  (mask_rd[255:192])
  );

endmodule
