// ============================================================================
// bin_slice_in.sv  Six-word credited input queue
// ============================================================================

module bin_slice_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bcast_valid,
  input  logic         bcast_prim,
  input  logic         bcast_close,
  input  logic [5:0]   bcast_index,
  input  logic [47:0]  bcast_box,
  input  logic         bcast_state_ok,
  input  logic [244:0] bcast_state,
  output logic         bcast_credit,
  input  logic         word_take,
  output logic         word_valid,
  output logic         word_prim,
  output logic         word_close,
  output logic [5:0]   word_index,
  output logic [47:0]  word_box,
  output logic         word_state_ok,
  output logic [244:0] word_state
);

  // The slice input register holds the sixth word, so five entries follow it
  localparam int WORD_BITS = 302;
  localparam int ENTRIES   = 5;

  // ==========================================================================
  // Slice input register
  // ==========================================================================

  logic                 input_clk;
  logic                 input_valid;
  logic [WORD_BITS-1:0] input_word;

  bin_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (bcast_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_word <= {bcast_prim, bcast_close, bcast_index, bcast_box, bcast_state_ok, bcast_state};
  end

  // ==========================================================================
  // Queue control
  // ==========================================================================

  logic [2:0]         count;
  logic [ENTRIES-1:0] read_slot;
  logic [ENTRIES-1:0] write_slot;
  logic               queue_empty;
  logic               queue_full;
  logic               take_input;
  logic               take_queue;
  logic               input_moves;
  logic               input_holds;

  // Sources of the next word
  assign queue_empty = (count == 3'd0);
  assign queue_full  = (count == 3'(ENTRIES));
  assign word_valid  = input_valid | ~queue_empty;
  assign take_input  = word_take & input_valid & queue_empty;
  assign take_queue  = word_take & ~queue_empty;

  // The input register moves on whenever it can, since the next word may
  // arrive at once.
  assign input_moves = input_valid & ~take_input & (~queue_full | take_queue);
  assign input_holds = input_valid & ~take_input & ~input_moves;

  // Count, pointers and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      count        <= 3'd0;
      read_slot    <= ENTRIES'(1);
      write_slot   <= ENTRIES'(1);
      bcast_credit <= 1'b0;
    end else begin
      input_valid  <= bcast_valid | input_holds;
      count        <= count + 3'(input_moves) - 3'(take_queue);
      bcast_credit <= take_input | take_queue;
      if (take_queue) begin
        read_slot <= {read_slot[ENTRIES-2:0], read_slot[ENTRIES-1]};
      end
      if (input_moves) begin
        write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
      end
    end
  end

  // No overflow under credits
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
      assert (!(bcast_valid && input_holds));
    end
  end

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  logic [WORD_BITS-1:0] entry [ENTRIES];
  logic [WORD_BITS-1:0] queue_word;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    bin_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (input_moves & write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= input_word;
    end

    assign entry[i] = word;
  end

  // Read port
  always_comb begin
    queue_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      queue_word = queue_word | (entry[i] & {WORD_BITS{read_slot[i]}});
    end
  end

  assign {word_prim, word_close, word_index, word_box, word_state_ok, word_state} =
    queue_empty ? input_word : queue_word;

endmodule
