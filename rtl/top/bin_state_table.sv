// ============================================================================
// bin_state_table.sv  State table, written flags and slot use counts
// ============================================================================

module bin_state_table (
  input  logic         clk,
  input  logic         rst_n,

  // Held beat
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic [127:0] beat_data,
  input  logic         first_held,
  input  logic [127:0] first_data,

  // Broadcast
  input  logic         word_take,
  input  logic [3:0]   credit_return,
  output logic         prim_state_ok,
  output logic [255:0] state_data,

  // State packets
  output logic         state_wait,
  output logic         state_write,
  output logic         state_pending
);

  localparam int         SLOTS          = 64;
  localparam int         QUEUE_DEPTH    = 6;
  localparam logic [1:0] KIND_PRIMITIVE = 2'd0;
  localparam logic [1:0] KIND_SECOND    = 2'd2;

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic       held_prim;
  logic       state_arrival;
  logic [5:0] prim_slot;
  logic [5:0] state_slot;

  assign held_prim     = beat_valid & (beat_kind == KIND_PRIMITIVE);
  assign state_arrival = beat_valid & (beat_kind == KIND_SECOND) & first_held;
  assign prim_slot     = {beat_data[51:48], beat_data[53:52]};
  assign state_slot    = beat_data[122:117];

  // ==========================================================================
  // Slot check and write
  // ==========================================================================

  logic [SLOTS-1:0][2:0] use_count;
  logic [SLOTS-1:0]      slot_busy;
  logic [SLOTS-1:0]      written;
  logic                  state_request;
  logic                  slot_free;

  // The second beat and the held first beat stay in bin_geom_in while the
  // packet waits, because geom_ready is 0 until the word is written.
  assign state_request = state_arrival | state_pending;
  assign slot_free     = ~slot_busy[state_slot];
  assign state_write   = state_request & slot_free;
  assign state_wait    = state_request & ~slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_pending <= 1'b0;
    end else begin
      state_pending <= state_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (state_write) begin
      written[state_slot] <= 1'b1;
    end
  end

  assign prim_state_ok = written[prim_slot];

  // ==========================================================================
  // State SRAM
  // ==========================================================================

  logic       sram_enable;
  logic [5:0] sram_address;

  assign sram_enable  = held_prim | state_write;
  assign sram_address = state_request ? state_slot : prim_slot;

  bin_sram_state u_sram (
    .clk          (clk),
    .enable       (sram_enable),
    .write_enable (state_write),
    .address      (sram_address),
    .write_data   ({beat_data, first_data}),
    .read_data    (state_data)
  );

  // ==========================================================================
  // In-flight queue
  // ==========================================================================

  // Six entries, one for each credit. A retire lags the credit return by a
  // cycle, which geom_ready covers, since it reads the credits two cycles
  // before the word is taken.
  logic [QUEUE_DEPTH-1:0]      queue_prim;
  logic [QUEUE_DEPTH-1:0][5:0] queue_slot;
  logic [2:0]                  queue_head;
  logic [2:0]                  queue_tail;
  logic [3:0][2:0]             popped;
  logic [3:0]                  popped_any;
  logic                        retire;
  logic                        retire_prim;
  logic [5:0]                  retire_slot;

  // Pops
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      popped_any[k] = (popped[k] != 3'd0);
    end
  end

  assign retire      = &popped_any;
  assign retire_prim = queue_prim[queue_head];
  assign retire_slot = queue_slot[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        popped[k] <= popped[k] + {2'd0, credit_return[k]} - {2'd0, retire};
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
    end else begin
      if (word_take) begin
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      if (retire) begin
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_prim <= '0;
      queue_slot <= '0;
    end else if (word_take) begin
      queue_prim[queue_tail] <= held_prim;
      queue_slot[queue_tail] <= prim_slot;
    end
  end

  // ==========================================================================
  // Slot use counts
  // ==========================================================================

  logic [SLOTS-1:0]      count_up;
  logic [SLOTS-1:0]      count_down;
  logic [SLOTS-1:0][2:0] count_next;
  logic                  release_valid;
  logic [5:0]            release_slot;

  // A retired primitive releases its slot one cycle later, which keeps the
  // queue read off the count path and only frees the slot later than needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_slot  <= 6'd0;
    end else begin
      release_valid <= retire & retire_prim;
      release_slot  <= retire_slot;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      count_up[s]   = held_prim & (prim_slot == 6'(s));
      count_down[s] = release_valid & (release_slot == 6'(s));
      count_next[s] = use_count[s] + {2'd0, count_up[s]} - {2'd0, count_down[s]};
    end
  end

  // A busy flag beside each count keeps the compare off the slot lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_count <= '0;
      slot_busy <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        use_count[s] <= count_next[s];
        slot_busy[s] <= (count_next[s] != 3'd0);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [2:0] queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, word_take} - {2'd0, retire};
    end
  end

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
      assert (!(held_prim && state_write))
        else $error("state table read and written in one cycle");
      assert (!(retire && queue_count == 3'd0))
        else $error("slice pop with no word in flight");
      assert (!(word_take && !retire && queue_count == 3'(QUEUE_DEPTH)))
        else $error("in-flight queue overflow");
      for (int s = 0; s < SLOTS; s++) begin
        assert (!(count_up[s] && !count_down[s] && use_count[s] == 3'd7))
          else $error("use count of slot %0d overflows", s);
      end
    end
  end

endmodule
