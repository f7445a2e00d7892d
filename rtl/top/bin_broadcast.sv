// ============================================================================
// bin_broadcast.sv  Batch numbering, slice credits and broadcast registers
// ============================================================================

module bin_broadcast (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Held beat
  input  logic                  beat_accept,
  input  logic                  beat_valid,
  input  logic [1:0]            beat_kind,
  input  logic [127:0]          beat_data,
  input  logic                  stray_beat,

  // State table
  input  logic                  prim_state_ok,
  input  logic [255:0]          state_data,
  input  logic                  state_write,
  input  logic                  state_pending,
  output logic                  word_take,
  output logic [3:0]            credit_return,

  // Acceptance
  output logic                  room_one_word,
  output logic                  room_two_words,

  // Slices, copy 0 west and copy 1 east
  output logic [1:0]            bcast_valid,
  output logic [1:0]            bcast_prim,
  output logic [1:0]            bcast_close,
  output logic [1:0][5:0]       bcast_index,
  output logic [1:0][47:0]      bcast_box,
  output logic [1:0]            bcast_state_ok,
  output logic [1:0][255:0]     bcast_state,
  input  logic [3:0]            bcast_credit,

  // Back
  output logic                  prim_valid,
  output logic [31:0]           prim_id,
  output logic [5:0]            prim_index,
  output logic                  prim_close,
  output logic                  flush_valid,
  output logic                  flush_close,

  // Events and status
  output logic                  ev_primitive,
  output logic                  ev_state_packet,
  output logic                  ev_batch,
  output logic                  ev_unwritten_slot,
  output logic                  ev_stray_beat,
  output logic                  front_idle
);

  localparam logic [2:0] CREDITS        = 3'd6;
  localparam logic [1:0] KIND_PRIMITIVE = 2'd0;
  localparam logic [1:0] KIND_FLUSH     = 2'd3;

  // ==========================================================================
  // Batch numbering
  // ==========================================================================

  logic       held_prim;
  logic       held_flush;
  logic [5:0] batch_count;
  logic       batch_open;
  logic       word_close;

  assign held_prim  = beat_valid & (beat_kind == KIND_PRIMITIVE);
  assign held_flush = beat_valid & (beat_kind == KIND_FLUSH);
  assign batch_open = (batch_count != 6'd0);
  assign word_take  = held_prim | (held_flush & batch_open);
  assign word_close = (held_prim & (&batch_count)) | (held_flush & batch_open);

  // The count wraps to 0 after the 64th primitive, which closes the batch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_count <= 6'd0;
    end else if (held_prim) begin
      batch_count <= batch_count + 6'd1;
    end else if (held_flush) begin
      batch_count <= 6'd0;
    end
  end

  // ==========================================================================
  // Slice credits
  // ==========================================================================

  logic [3:0][2:0] credit_count;
  logic [3:0][2:0] credit_next;
  logic [3:0]      has_one;
  logic [3:0]      has_two;
  logic [3:0]      has_three;
  logic            room_one_kept;
  logic            room_one_taken;
  logic            room_two_kept;
  logic            room_two_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
    end else begin
      credit_return <= bcast_credit;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_next[k] = credit_count[k] - {2'd0, word_take} + {2'd0, credit_return[k]};
      has_one[k]     = (credit_count[k] >= 3'd1);
      has_two[k]     = (credit_count[k] >= 3'd2);
      has_three[k]   = (credit_count[k] >= 3'd3);
    end
  end

  // Room in the next cycle's counters, worked out for both values of
  // word_take so that the batch decode only drives the final select
  assign room_one_kept  = &(has_one | credit_return);
  assign room_one_taken = &(has_two | (has_one & credit_return));
  assign room_two_kept  = room_one_taken;
  assign room_two_taken = &(has_three | (has_two & credit_return));
  assign room_one_word  = word_take ? room_one_taken : room_one_kept;
  assign room_two_words = word_take ? room_two_taken : room_two_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= {4{CREDITS}};
    end else begin
      credit_count <= credit_next;
    end
  end

  // ==========================================================================
  // Send stage
  // ==========================================================================

  logic         send_valid;
  logic         send_prim;
  logic         send_close;
  logic [5:0]   send_index;
  logic         send_state_ok;
  logic [47:0]  send_box;
  logic [255:0] send_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid    <= 1'b0;
      send_prim     <= 1'b0;
      send_close    <= 1'b0;
      send_index    <= 6'd0;
      send_state_ok <= 1'b0;
      flush_valid   <= 1'b0;
    end else begin
      send_valid    <= word_take;
      send_prim     <= held_prim;
      send_close    <= word_close;
      send_index    <= batch_count;
      send_state_ok <= held_prim & prim_state_ok;
      flush_valid   <= held_flush;
    end
  end

  always_ff @(posedge clk) begin
    send_box <= beat_data[47:0];
    prim_id  <= beat_data[95:64];
  end

  assign prim_valid  = send_prim;
  assign prim_index  = send_index;
  assign prim_close  = send_close;
  assign flush_close = send_close;

  // An unwritten slot's word, and the stale output of a close-only word, are
  // forced to zero so that no slice ever sees the SRAM's initial contents.
  assign send_state = state_data & {256{send_state_ok}};

  // ==========================================================================
  // Broadcast copies
  // ==========================================================================

  // Each copy has its own gated clock for valid and the small fields, so
  // synthesis never merges the two valid flip-flops into one driver for both
  // trunks. That gate stays open for one more cycle to clear valid, and during
  // reset; the wide fields have a gate that opens only when a word is sent.

  logic         west_valid;
  logic         west_prim;
  logic         west_close;
  logic [5:0]   west_index;
  logic         west_state_ok;
  logic [47:0]  west_box;
  logic [255:0] west_state;
  logic         west_control_enable;
  logic         west_control_clk;
  logic         west_data_clk;

  logic         east_valid;
  logic         east_prim;
  logic         east_close;
  logic [5:0]   east_index;
  logic         east_state_ok;
  logic [47:0]  east_box;
  logic [255:0] east_state;
  logic         east_control_enable;
  logic         east_control_clk;
  logic         east_data_clk;

  assign west_control_enable = send_valid | west_valid | ~rst_n;
  assign east_control_enable = send_valid | east_valid | ~rst_n;

  // Clock gates
  bin_clock_gate u_gate_west_control (
    .clk         (clk),
    .enable      (west_control_enable),
    .test_enable (scan_en),
    .gated_clk   (west_control_clk)
  );

  bin_clock_gate u_gate_west_data (
    .clk         (clk),
    .enable      (send_valid),
    .test_enable (scan_en),
    .gated_clk   (west_data_clk)
  );

  bin_clock_gate u_gate_east_control (
    .clk         (clk),
    .enable      (east_control_enable),
    .test_enable (scan_en),
    .gated_clk   (east_control_clk)
  );

  bin_clock_gate u_gate_east_data (
    .clk         (clk),
    .enable      (send_valid),
    .test_enable (scan_en),
    .gated_clk   (east_data_clk)
  );

  // West copy
  always_ff @(posedge west_control_clk) begin
    if (!rst_n) begin
      west_valid    <= 1'b0;
      west_prim     <= 1'b0;
      west_close    <= 1'b0;
      west_index    <= 6'd0;
      west_state_ok <= 1'b0;
    end else begin
      west_valid    <= send_valid;
      west_prim     <= send_prim;
      west_close    <= send_close;
      west_index    <= send_index;
      west_state_ok <= send_state_ok;
    end
  end

  always_ff @(posedge west_data_clk) begin
    west_box   <= send_box;
    west_state <= send_state;
  end

  // East copy
  always_ff @(posedge east_control_clk) begin
    if (!rst_n) begin
      east_valid    <= 1'b0;
      east_prim     <= 1'b0;
      east_close    <= 1'b0;
      east_index    <= 6'd0;
      east_state_ok <= 1'b0;
    end else begin
      east_valid    <= send_valid;
      east_prim     <= send_prim;
      east_close    <= send_close;
      east_index    <= send_index;
      east_state_ok <= send_state_ok;
    end
  end

  always_ff @(posedge east_data_clk) begin
    east_box   <= send_box;
    east_state <= send_state;
  end

  assign bcast_valid    = {east_valid, west_valid};
  assign bcast_prim     = {east_prim, west_prim};
  assign bcast_close    = {east_close, west_close};
  assign bcast_index    = {east_index, west_index};
  assign bcast_box      = {east_box, west_box};
  assign bcast_state_ok = {east_state_ok, west_state_ok};
  assign bcast_state    = {east_state, west_state};

  // ==========================================================================
  // Events and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_state_packet   <= 1'b0;
      ev_unwritten_slot <= 1'b0;
      ev_stray_beat     <= 1'b0;
      front_idle        <= 1'b0;
    end else begin
      ev_state_packet   <= state_write;
      ev_unwritten_slot <= held_prim & ~prim_state_ok;
      ev_stray_beat     <= stray_beat;
      front_idle        <= ~beat_accept & ~beat_valid & ~send_valid & ~west_valid
                           & ~state_pending & ~batch_open;
    end
  end

  assign ev_primitive = send_prim;
  assign ev_batch     = send_close;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [1:0] held_trace;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_trace <= 2'd0;
    end else begin
      held_trace <= {held_trace[0], held_prim};
    end
  end

  // Each primitive held in cycle 0 is on both copies in cycle 2, so the slice
  // input registers take it at the third edge after its transfer.
  // The checks start once the reset has been seen: from a random start the
  // state means nothing until the synchronized reset has reached it. The
  // flag serves the assertions only, which synthesis ignores.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ((bcast_valid[0] & bcast_prim[0]) == held_trace[1])
        else $error("west broadcast of a primitive not two cycles after bin_geom_in");
      assert ((bcast_valid[1] & bcast_prim[1]) == held_trace[1])
        else $error("east broadcast of a primitive not two cycles after bin_geom_in");
      for (int k = 0; k < 4; k++) begin
        assert ({1'b0, credit_count[k]} + {3'd0, credit_return[k]} >= {3'd0, word_take})
          else $error("word sent to slice %0d without a credit", k);
        assert ({1'b0, credit_count[k]} + {3'd0, credit_return[k]} <= {1'b0, CREDITS} + {3'd0, word_take})
          else $error("slice %0d returned more credits than it was given", k);
      end
    end
  end

endmodule
