// ============================================================================
// bin_drain_merge.sv  Round-robin merge of the slice drains
// ============================================================================

module bin_drain_merge (
  input  logic             clk,
  input  logic             rst_n,

  // Front events
  input  logic             prim_valid,
  input  logic             prim_close,
  input  logic             flush_valid,
  input  logic             flush_close,
  output logic             frame_room,

  // Slice drains
  input  logic [3:0]       drain_valid,
  output logic [3:0]       drain_ready,
  input  logic [3:0]       drain_last,
  input  logic [3:0][8:0]  drain_tile,
  input  logic [3:0][63:0] drain_mask,

  // Entries to the tail update
  output logic             entry_valid,
  input  logic             entry_ready,
  output logic [10:0]      entry_list,
  output logic [15:0]      entry_batch,
  output logic [63:0]      entry_mask,

  // Sweep
  input  logic             tail_empty,
  output logic             sweep_start,
  input  logic             sweep_done,

  output logic             merge_idle
);

  // ==========================================================================
  // Frame-end queue
  // ==========================================================================

  logic [15:0]      closed_batches;
  logic [7:0][15:0] frame_batches;
  logic [2:0]       frame_write;
  logic [2:0]       frame_read;
  logic [3:0]       frame_count;
  logic [3:0]       frame_count_next;
  logic             frame_known;
  logic [15:0]      end_batches;

  // Batches closed in the open frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_batches <= 16'd0;
    end else if (flush_valid) begin
      closed_batches <= 16'd0;
    end else if (prim_valid & prim_close) begin
      closed_batches <= closed_batches + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid) begin
      frame_batches[frame_write] <= closed_batches + {15'd0, flush_close};
    end
  end

  assign frame_count_next = frame_count + {3'd0, flush_valid} - {3'd0, sweep_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_write <= 3'd0;
      frame_read  <= 3'd0;
      frame_count <= 4'd0;
      frame_room  <= 1'b0;
    end else begin
      frame_write <= frame_write + {2'd0, flush_valid};
      frame_read  <= frame_read + {2'd0, sweep_done};
      frame_count <= frame_count_next;
      frame_room  <= (frame_count_next <= 4'd4);
    end
  end

  // The head's count is registered, a cycle behind the queue, so the hold
  // sees the head one cycle late after a push and after a pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_known <= 1'b0;
    end else begin
      frame_known <= (frame_count != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    end_batches <= frame_batches[frame_read];
  end

  // ==========================================================================
  // Skid registers
  // ==========================================================================

  logic [3:0]       skid_valid;
  logic [3:0]       skid_last;
  logic [3:0][8:0]  skid_tile;
  logic [3:0][63:0] skid_mask;
  logic [3:0]       skid_zero;
  logic [3:0]       transfer;
  logic [3:0]       pop;

  assign transfer = drain_valid & drain_ready;

  // drain_ready is 1 only while the skid register is empty, so the drain
  // pins, which arrive late from the slices, meet just its load enable.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (drain_ready[k]) begin
        skid_last[k] <= drain_last[k];
        skid_tile[k] <= drain_tile[k];
        skid_mask[k] <= drain_mask[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 4'd0;
    end else begin
      skid_valid <= transfer | (skid_valid & ~pop);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      skid_zero[k] = ~|skid_mask[k];
    end
  end

  // ==========================================================================
  // Batch counters
  // ==========================================================================

  logic [3:0][15:0] received_batches;
  logic [3:0][15:0] drained_batches;
  logic [3:0]       arrived_last;
  logic [3:0]       held;
  logic             sweep_ended;

  // Last beats taken at the pins, counted a cycle later so that the pins
  // meet one gate before a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_last <= 4'd0;
    end else begin
      arrived_last <= transfer & drain_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_batches <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (sweep_done) begin
          received_batches[k] <= 16'd0;
        end else if (arrived_last[k]) begin
          received_batches[k] <= received_batches[k] + 16'd1;
        end
      end
    end
  end

  // Last beats taken from the skid registers, which number the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_batches <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (sweep_done) begin
          drained_batches[k] <= 16'd0;
        end else if (pop[k] & skid_last[k]) begin
          drained_batches[k] <= drained_batches[k] + 16'd1;
        end
      end
    end
  end

  // The slice has sent the last beat of the frame's last batch. In the
  // cycle after a sweep the registered head still shows the swept frame,
  // so every slice stays held for that cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      held[k] = sweep_ended | (frame_known & ((received_batches[k] == end_batches)
                | (arrived_last[k] & (received_batches[k] + 16'd1 == end_batches))));
    end
  end

  // ==========================================================================
  // Drain ready
  // ==========================================================================

  // A beat taken in this cycle fills the skid register, so the frame's last
  // beat lowers drain_ready in the next cycle without a separate test.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_ready <= 4'd0;
    end else begin
      drain_ready <= ~transfer & ~(skid_valid & ~pop) & ~held;
    end
  end

  // ==========================================================================
  // Round-robin merge
  // ==========================================================================

  logic [1:0] entry_count;
  logic       output_free;
  logic       pick_found;
  logic       pick_valid;
  logic [1:0] pick;
  logic [1:0] candidate;
  logic [1:0] priority_slice;

  // The entry queue's room comes from its registered count, so the tail
  // update's ready never reaches the pick.
  assign output_free = ~entry_count[1];

  always_comb begin
    pick_found = 1'b0;
    pick       = 2'd0;
    for (int i = 0; i < 4; i++) begin
      candidate = priority_slice + 2'(i);
      if (!pick_found && skid_valid[candidate]) begin
        pick_found = 1'b1;
        pick       = candidate;
      end
    end
  end

  assign pick_valid = pick_found & output_free;

  always_comb begin
    pop = 4'd0;
    pop[pick] = pick_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_slice <= 2'd0;
    end else if (pick_valid) begin
      priority_slice <= pick + 2'd1;
    end
  end

  // ==========================================================================
  // Entry queue
  // ==========================================================================

  logic [1:0][10:0] queue_list;
  logic [1:0][15:0] queue_batch;
  logic [1:0][63:0] queue_mask;
  logic             queue_write;
  logic             queue_read;
  logic             push;
  logic             take;

  // A zero mask takes a pick like an entry but only closes its batch
  assign push = pick_valid & ~skid_zero[pick];
  assign take = entry_valid & entry_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_list[queue_write]  <= {pick, skid_tile[pick]};
      queue_batch[queue_write] <= drained_batches[pick];
      queue_mask[queue_write]  <= skid_mask[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      entry_count <= 2'd0;
    end else begin
      queue_write <= queue_write ^ push;
      queue_read  <= queue_read ^ take;
      entry_count <= entry_count + {1'b0, push} - {1'b0, take};
    end
  end

  assign entry_valid = (entry_count != 2'd0);
  assign entry_list  = queue_list[queue_read];
  assign entry_batch = queue_batch[queue_read];
  assign entry_mask  = queue_mask[queue_read];

  // ==========================================================================
  // Sweep start
  // ==========================================================================

  logic sweeping;
  logic skids_empty;
  logic all_drained;

  assign skids_empty = ~|skid_valid;

  always_comb begin
    all_drained = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (received_batches[k] != closed_batches || arrived_last[k]) begin
        all_drained = 1'b0;
      end
    end
  end

  // The sweep stays marked for a cycle after sweep_done, until the
  // registered head shows the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping    <= 1'b0;
      sweep_ended <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= 1'b0;
      sweep_ended <= sweep_done;
      if (sweep_ended) begin
        sweeping <= 1'b0;
      end else if (!sweeping && (&held) && skids_empty && !entry_valid && tail_empty) begin
        sweeping    <= 1'b1;
        sweep_start <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_idle <= 1'b0;
    end else begin
      merge_idle <= (frame_count == 4'd0) & ~sweeping & skids_empty & ~entry_valid & all_drained;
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
      assert (!(flush_valid && !sweep_done && frame_count == 4'd8))
        else $error("frame-end queue overflow");
      assert (!(sweep_done && !sweeping))
        else $error("sweep done with no sweep started");
      assert (!(push && !take && entry_count == 2'd2))
        else $error("entry queue overflow");
    end
  end

endmodule
