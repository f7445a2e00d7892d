// ============================================================================
// bin_prim_ids.sv  Primitive ID buffer and primitive-table beats
// ============================================================================

module bin_prim_ids (
  input  logic             clk,
  input  logic             rst_n,

  // Front events
  input  logic             prim_valid,
  input  logic [31:0]      prim_id,
  input  logic             flush_valid,
  output logic             id_room,

  // Configuration
  input  logic [1:0][31:0] cfg_prim_base,
  input  logic [1:0][15:0] cfg_prim_batches,

  // Beats to the AXI issue
  output logic             beat_valid,
  input  logic             beat_take,
  output logic             beat_write,
  output logic             beat_frame_end,
  output logic [39:4]      beat_address,
  output logic [127:0]     beat_data,
  output logic [15:0]      beat_strobe,

  output logic             ev_id_dropped,
  output logic             ids_idle
);

  // ==========================================================================
  // ID buffer
  // ==========================================================================

  logic [31:0]       buffer_flush;
  logic [31:0][31:0] buffer_id;
  logic [4:0]        buffer_write;
  logic [4:0]        buffer_read;
  logic [5:0]        buffer_count;
  logic [5:0]        buffer_count_next;
  logic              push;
  logic              pop;

  assign push = prim_valid | flush_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_flush[buffer_write] <= flush_valid;
      buffer_id[buffer_write]    <= prim_id;
    end
  end

  assign buffer_count_next = buffer_count + {5'd0, push} - {5'd0, pop};

  // Eight free entries cover the events that the front may still send
  // after id_room falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 5'd0;
      buffer_read  <= 5'd0;
      buffer_count <= 6'd0;
      id_room      <= 1'b0;
    end else begin
      buffer_write <= buffer_write + {4'd0, push};
      buffer_read  <= buffer_read + {4'd0, pop};
      buffer_count <= buffer_count_next;
      id_room      <= (buffer_count_next <= 6'd24);
    end
  end

  // ==========================================================================
  // Batch and frame
  // ==========================================================================

  logic        frame_set;
  logic [15:0] batch;
  logic [31:0] set_base;
  logic [15:0] set_batches;
  logic [1:0]  base_stale;
  logic [31:0] batch_base;
  logic        batch_dropped;
  logic        head_valid;
  logic        head_flush;
  logic        head_close;
  logic [5:0]  head_index;
  logic [31:0] head_id;
  logic        batch_change;

  assign head_valid = (buffer_count != 6'd0);
  assign head_flush = buffer_flush[buffer_read];
  assign head_id    = buffer_id[buffer_read];
  assign head_close = ~head_flush & (&head_index);

  // IDs arrive in batch order, so the index is counted here rather than stored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= 6'd0;
    end else if (pop) begin
      head_index <= head_flush ? 6'd0 : head_index + 6'd1;
    end
  end

  assign batch_change = pop & (head_flush | head_close);

  // The batch number saturates, so a frame longer than the table never
  // wraps back onto its first batches.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_set <= 1'b0;
      batch     <= 16'd0;
    end else if (pop & head_flush) begin
      frame_set <= ~frame_set;
      batch     <= 16'd0;
    end else if (pop & head_close & ~&batch) begin
      batch     <= batch + 16'd1;
    end
  end

  // The set's registers, and from them the table base and the drop test,
  // trail the batch and the set by up to three cycles, so the buffer holds
  // for that long after every batch change.
  always_ff @(posedge clk) begin
    set_base    <= cfg_prim_base[frame_set];
    set_batches <= cfg_prim_batches[frame_set];
    batch_base  <= set_base + {16'd0, batch};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_stale    <= 2'b11;
      batch_dropped <= 1'b0;
    end else begin
      base_stale    <= {base_stale[0], 1'b0} | {2{batch_change}};
      batch_dropped <= (batch >= set_batches);
    end
  end

  // ==========================================================================
  // Packing
  // ==========================================================================

  logic [2:0][31:0] lane_id;
  logic [1:0]       head_lane;
  logic             output_free;
  logic             emit;
  logic [3:0]       emit_lanes;
  logic [127:0]     emit_data;

  assign head_lane   = head_index[1:0];
  assign output_free = ~beat_valid | beat_take;

  // A flush always emits: the batch's partial beat, or a marker with no write
  assign emit = head_flush | (~batch_dropped & (head_close | (head_lane == 2'd3)));
  assign pop  = head_valid & ~|base_stale & (~emit | output_free);

  // The lanes below the index hold the open beat's IDs
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      emit_lanes[i] = ~batch_dropped & ((2'(i) < head_lane) | (~head_flush & (2'(i) == head_lane)));
      if (!head_flush && head_lane == 2'(i)) begin
        emit_data[32*i +: 32] = head_id;
      end else if (i < 3 && emit_lanes[i]) begin
        emit_data[32*i +: 32] = lane_id[i];
      end else begin
        emit_data[32*i +: 32] = 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !emit) begin
      lane_id[head_lane] <= head_id;
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      beat_write     <= 1'b0;
      beat_frame_end <= 1'b0;
    end else if (output_free) begin
      beat_valid     <= pop & emit;
      beat_write     <= |emit_lanes;
      beat_frame_end <= head_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free & pop & emit) begin
      beat_address <= {batch_base, head_index[5:2]};
      beat_data    <= emit_data;
      for (int i = 0; i < 4; i++) begin
        beat_strobe[4*i +: 4] <= {4{emit_lanes[i]}};
      end
    end
  end

  // ==========================================================================
  // Events and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_id_dropped <= 1'b0;
      ids_idle      <= 1'b0;
    end else begin
      ev_id_dropped <= pop & ~head_flush & batch_dropped;
      ids_idle      <= (buffer_count == 6'd0) & (head_lane == 2'd0) & ~beat_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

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
      assert (!(push && !pop && buffer_count == 6'd32))
        else $error("primitive ID buffer overflow");
      assert (!(prim_valid && flush_valid))
        else $error("primitive and flush in one cycle");
    end
  end

endmodule
