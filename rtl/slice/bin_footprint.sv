// ============================================================================
// bin_footprint.sv  Clipped box and local tile ranges
// ============================================================================

module bin_footprint #(
  parameter int TILES_PER_CYCLE = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   cfg_width,
  input  logic [7:0]   cfg_height,
  input  logic [1:0]   cfg_slice,
  input  logic         word_valid,
  input  logic         word_prim,
  input  logic         word_close,
  input  logic [5:0]   word_index,
  input  logic [47:0]  word_box,
  input  logic         word_state_ok,
  input  logic [244:0] word_state,
  output logic         word_take,
  input  logic         range_take,
  output logic         range_valid,
  output logic         range_close,
  output logic [5:0]   range_index,
  output logic         range_empty,
  output logic         range_one_group,
  output logic         range_row_fits,
  output logic [7:0]   range_x_lo,
  output logic [7:0]   range_x_hi,
  output logic [7:0]   range_y_lo,
  output logic [7:0]   range_y_hi,
  output logic [8:0]   range_row_base,
  output logic         range_test,
  output logic         range_inclusive,
  output logic [3:0]   range_rect_enable,
  output logic [31:0]  range_rect_x_lo,
  output logic [31:0]  range_rect_x_hi,
  output logic [31:0]  range_rect_y_lo,
  output logic [31:0]  range_rect_y_hi
);

  // ==========================================================================
  // Local tile conversion
  // ==========================================================================

  // Lower bound, rounded up
  function automatic logic [7:0] local_low(input logic [11:0] value, input logic [5:0] offset);
    logic [12:0] sum;
    sum = {1'b0, value} + {7'd0, offset};
    return {1'b0, sum[12:6]};
  endfunction

  // Upper bound, rounded down to -1 at most
  function automatic logic [7:0] local_high(input logic [11:0] value, input logic [5:0] offset);
    logic [12:0] difference;
    difference = {1'b0, value} - {7'd0, offset};
    return {difference[12], difference[12:6]};
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic        slice_x;
  logic        slice_y;
  logic [11:0] screen_x_max;
  logic [11:0] screen_y_max;
  logic [6:0]  stride;

  // Static while busy, so no reset
  always_ff @(posedge clk) begin
    slice_x      <= cfg_slice[0];
    slice_y      <= cfg_slice[1];
    screen_x_max <= {cfg_width[6:0] - 7'd1, 5'h1f};
    screen_y_max <= {cfg_height[6:0] - 7'd1, 5'h1f};
    stride       <= 7'((cfg_width + 8'd1) >> 1);
  end

  // ==========================================================================
  // Stage 1: clip to screen and scissor
  // ==========================================================================

  logic         clip_valid;
  logic         clip_prim;
  logic         clip_close;
  logic [5:0]   clip_index;
  logic [47:0]  clip_box;
  logic [191:0] clip_rects;
  logic [3:0]   clip_enable;
  logic         clip_inclusive;
  logic         clip_test;
  logic [6:0]   clip_y_lo;
  logic         advance_clip;
  logic         advance_range;

  logic [11:0] box_x0;
  logic [11:0] box_y0;
  logic [11:0] box_x1;
  logic [11:0] box_y1;
  logic [11:0] scissor_x0;
  logic [11:0] scissor_y0;
  logic [11:0] scissor_x1;
  logic [11:0] scissor_y1;
  logic [11:0] left;
  logic [11:0] top;
  logic [11:0] right;
  logic [11:0] bottom;
  logic [7:0]  box_row;
  logic [7:0]  scissor_row;
  logic [7:0]  first_row;

  // Box and scissor fields
  assign box_x0     = word_box[11:0];
  assign box_y0     = word_box[23:12];
  assign box_x1     = word_box[35:24];
  assign box_y1     = word_box[47:36];
  assign scissor_x0 = word_state_ok ? word_state[11:0]  : 12'h000;
  assign scissor_y0 = word_state_ok ? word_state[23:12] : 12'h000;
  assign scissor_x1 = word_state_ok ? word_state[35:24] : 12'hfff;
  assign scissor_y1 = word_state_ok ? word_state[47:36] : 12'hfff;

  // Box edges
  assign left   = (scissor_x0 > box_x0) ? scissor_x0 : box_x0;
  assign top    = (scissor_y0 > box_y0) ? scissor_y0 : box_y0;
  assign right  = (box_x1 <= scissor_x1 && box_x1 <= screen_x_max) ? box_x1 :
                  (scissor_x1 <= screen_x_max) ? scissor_x1 : screen_x_max;
  assign bottom = (box_y1 <= scissor_y1 && box_y1 <= screen_y_max) ? box_y1 :
                  (scissor_y1 <= screen_y_max) ? scissor_y1 : screen_y_max;

  // First local row, taken early to give the row base multiply a stage of its own
  assign box_row     = local_low(box_y0, slice_y ? 6'd0 : 6'd32);
  assign scissor_row = local_low(scissor_y0, slice_y ? 6'd0 : 6'd32);
  assign first_row   = (scissor_row > box_row) ? scissor_row : box_row;

  // Stage advance
  assign advance_range = ~range_valid | range_take;
  assign advance_clip  = ~clip_valid | advance_range;
  assign word_take     = advance_clip & word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_valid <= 1'b0;
    end else if (advance_clip) begin
      clip_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_clip) begin
      clip_prim      <= word_prim;
      clip_close     <= word_close;
      clip_index     <= word_index;
      clip_box       <= {bottom, right, top, left};
      clip_rects     <= word_state[239:48];
      clip_enable    <= word_state[243:240];
      clip_inclusive <= word_state[244];
      clip_test      <= word_state_ok & (|word_state[243:240]);
      clip_y_lo      <= first_row[6:0];
    end
  end

  // ==========================================================================
  // Stage 2: tile ranges
  // ==========================================================================

  logic [11:0] clip_x0;
  logic [11:0] clip_y0;
  logic [11:0] clip_x1;
  logic [11:0] clip_y1;
  logic        pixel_empty;
  logic [7:0]  x_lo;
  logic [7:0]  x_hi;
  logic [7:0]  x_end;
  logic [7:0]  y_lo;
  logic [7:0]  y_hi;
  logic        empty;
  logic        single_x;
  logic        single_y;
  logic [8:0]  row_base;

  assign clip_x0 = clip_box[11:0];
  assign clip_y0 = clip_box[23:12];
  assign clip_x1 = clip_box[35:24];
  assign clip_y1 = clip_box[47:36];

  // Empty box
  assign pixel_empty = ~clip_prim | (clip_x0 > clip_x1) | (clip_y0 > clip_y1);

  // Candidate range of the box
  assign x_lo  = local_low(clip_x0, slice_x ? 6'd0 : 6'd32);
  assign x_end = local_low(clip_x0, slice_x ? 6'd0 : 6'd32) + 8'(TILES_PER_CYCLE);
  assign x_hi  = local_high(clip_x1, slice_x ? 6'd32 : 6'd0);
  assign y_lo  = {1'b0, clip_y_lo};
  assign y_hi  = local_high(clip_y1, slice_y ? 6'd32 : 6'd0);

  // Empty and one-group tests
  assign empty    = pixel_empty | ($signed(x_hi) < $signed(x_lo)) | ($signed(y_hi) < $signed(y_lo));
  assign single_x = $signed(x_hi) < $signed(x_end);
  assign single_y = (y_hi == y_lo);
  assign row_base = 9'(clip_y_lo[5:0]) * 9'(stride);

  // Rectangle ranges
  logic [3:0]  rect_enable;
  logic [31:0] rect_x_lo;
  logic [31:0] rect_x_hi;
  logic [31:0] rect_y_lo;
  logic [31:0] rect_y_hi;

  for (genvar k = 0; k < 4; k++) begin : g_rect
    logic [11:0] rx0;
    logic [11:0] ry0;
    logic [11:0] rx1;
    logic [11:0] ry1;
    logic        x_low_inside;
    logic        x_high_inside;
    logic        y_low_inside;
    logic        y_high_inside;
    logic        x_overlap;
    logic        y_overlap;
    logic [5:0]  x_low_offset;
    logic [5:0]  x_high_offset;
    logic [5:0]  y_low_offset;
    logic [5:0]  y_high_offset;

    // Rectangle edges
    assign rx0 = clip_rects[48*k +: 12];
    assign ry0 = clip_rects[48*k+12 +: 12];
    assign rx1 = clip_rects[48*k+24 +: 12];
    assign ry1 = clip_rects[48*k+36 +: 12];

    // Edge compares, by mode
    assign x_low_inside  = rx0 <= (clip_inclusive ? clip_x1 : clip_x0);
    assign x_high_inside = (clip_inclusive ? clip_x0 : clip_x1) <= rx1;
    assign y_low_inside  = ry0 <= (clip_inclusive ? clip_y1 : clip_y0);
    assign y_high_inside = (clip_inclusive ? clip_y0 : clip_y1) <= ry1;
    assign x_overlap     = x_low_inside & x_high_inside & (rx0 <= rx1);
    assign y_overlap     = y_low_inside & y_high_inside & (ry0 <= ry1);

    // Rounding offsets, by mode
    assign x_low_offset  = clip_inclusive ? (slice_x ? 6'd0 : 6'd32) : (slice_x ? 6'd31 : 6'd63);
    assign x_high_offset = clip_inclusive ? (slice_x ? 6'd32 : 6'd0) : (slice_x ? 6'd63 : 6'd31);
    assign y_low_offset  = clip_inclusive ? (slice_y ? 6'd0 : 6'd32) : (slice_y ? 6'd31 : 6'd63);
    assign y_high_offset = clip_inclusive ? (slice_y ? 6'd32 : 6'd0) : (slice_y ? 6'd63 : 6'd31);

    // A box edge inside the rectangle lifts that bound of an exclusive range
    assign rect_x_lo[8*k +: 8] = (~clip_inclusive & x_low_inside)  ? 8'd0   : local_low(rx0, x_low_offset);
    assign rect_x_hi[8*k +: 8] = (~clip_inclusive & x_high_inside) ? 8'd127 : local_high(rx1, x_high_offset);
    assign rect_y_lo[8*k +: 8] = (~clip_inclusive & y_low_inside)  ? 8'd0   : local_low(ry0, y_low_offset);
    assign rect_y_hi[8*k +: 8] = (~clip_inclusive & y_high_inside) ? 8'd127 : local_high(ry1, y_high_offset);
    assign rect_enable[k]      = clip_enable[k] & (~clip_inclusive | (x_overlap & y_overlap));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else if (advance_range) begin
      range_valid <= clip_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_range) begin
      range_close       <= clip_close;
      range_index       <= clip_index;
      range_empty       <= empty;
      range_one_group   <= empty | (single_x & single_y);
      range_row_fits    <= single_x;
      range_x_lo        <= x_lo;
      range_x_hi        <= x_hi;
      range_y_lo        <= y_lo;
      range_y_hi        <= y_hi;
      range_row_base    <= row_base;
      range_test        <= clip_test;
      range_inclusive   <= clip_inclusive;
      range_rect_enable <= rect_enable;
      range_rect_x_lo   <= rect_x_lo;
      range_rect_x_hi   <= rect_x_hi;
      range_rect_y_lo   <= rect_y_lo;
      range_rect_y_hi   <= rect_y_hi;
    end
  end

endmodule
