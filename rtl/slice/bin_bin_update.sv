// ============================================================================
// bin_bin_update.sv  Bank engines, touched bits and buffer swap
// ============================================================================

module bin_bin_update (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    queue_valid,
  input  logic [1:0]    queue_tile,
  input  logic [1:0]    queue_close,
  input  logic [15:0]   queue_addr,
  input  logic [11:0]   queue_bit,
  output logic [1:0]    queue_pop,
  output logic [3:0]    mask_ce,
  output logic [3:0]    mask_we,
  output logic [31:0]   mask_addr,
  output logic [255:0]  mask_wd,
  input  logic [255:0]  mask_rd,
  output logic          drain_start,
  output logic          drain_buffer,
  input  logic          drain_done,
  input  logic          drain_read,
  input  logic [8:0]    drain_read_tile,
  input  logic          drain_clear,
  input  logic [3:0]    drain_clear_group,
  output logic [1023:0] touched
);

  // Mask 2*buffer + bank; touched bit 512*buffer + n

  // ==========================================================================
  // Buffer swap
  // ==========================================================================

  logic       fill;
  logic       draining;
  logic [1:0] closed;
  logic [1:0] close_now;
  logic       swap;

  // Both closes seen, drain idle
  assign swap = (closed[0] | close_now[0]) & (closed[1] | close_now[1]) & ~draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill         <= 1'b0;
      draining     <= 1'b0;
      closed       <= 2'b00;
      drain_start  <= 1'b0;
      drain_buffer <= 1'b1;
    end else begin
      fill        <= fill ^ swap;
      draining    <= swap | (draining & ~drain_done);
      closed      <= swap ? 2'b00 : (closed | close_now);
      drain_start <= swap;
      if (swap) begin
        drain_buffer <= fill;
      end
    end
  end

  // ==========================================================================
  // Bank engines
  // ==========================================================================

  logic [511:0] touched_fill;
  logic [1:0]   set_valid;
  logic [7:0]   set_addr [2];
  logic [1:0]   e1_valid;
  logic [1:0]   e1_read;
  logic [1:0]   e1_buffer;
  logic [7:0]   e1_addr [2];
  logic [63:0]  e1_data [2];
  logic [1:0]   e2_valid;
  logic [1:0]   e2_buffer;
  logic [7:0]   e2_addr [2];
  logic [63:0]  e2_mask [2];

  assign touched_fill = fill ? touched[1023:512] : touched[511:0];

  for (genvar b = 0; b < 2; b++) begin : g_engine
    logic [7:0]  head_addr;
    logic [5:0]  head_bit;
    logic [63:0] head_mask;
    logic        ready;
    logic        port_busy;
    logic        merge;
    logic        pop;
    logic        issue;
    logic        hit_pending;
    logic        hit_cache;
    logic        live;
    logic        issue_read;
    logic [63:0] pending_word;
    logic [63:0] base_word;
    logic [63:0] new_word;
    logic        cache_valid;
    logic [7:0]  cache_addr;
    logic [63:0] cache_word;

    // Queue head
    assign head_addr = queue_addr[8*b +: 8];
    assign head_bit  = queue_bit[6*b +: 6];

    always_comb begin
      for (int i = 0; i < 64; i++) begin
        head_mask[i] = (head_bit == 6'(i));
      end
    end

    // A read leaves the port to its write in the next cycle, so only a touch of
    // the same tile goes on, into that write. A closed engine's head belongs to
    // the next batch and must not join it.
    assign ready     = queue_valid[b] & ~closed[b];
    assign port_busy = e1_valid[b] & e1_read[b] & (e1_buffer[b] == fill);
    assign merge     = ready & port_busy & queue_tile[b] & (head_addr == e1_addr[b]);
    assign pop       = ready & (~queue_tile[b] | ~port_busy | merge);
    assign issue     = pop & queue_tile[b] & ~merge;

    assign close_now[b] = pop & queue_close[b];
    assign queue_pop[b] = pop;

    // Known word contents
    assign pending_word = mask_rd[64*(2*e2_buffer[b]+b) +: 64] | e2_mask[b];
    assign hit_pending  = e2_valid[b] & (e2_buffer[b] == fill) & (e2_addr[b] == head_addr);
    assign hit_cache    = cache_valid & (cache_addr == head_addr);
    assign live         = touched_fill[{head_addr, 1'b0} | 9'(b)];
    assign issue_read   = live & ~hit_pending & ~hit_cache;
    assign base_word    = hit_pending ? pending_word : (hit_cache ? cache_word : 64'd0);
    assign new_word     = base_word | head_mask;

    // Touched bit and stage registers
    assign set_valid[b] = issue;
    assign set_addr[b]  = head_addr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        e1_valid[b] <= 1'b0;
        e2_valid[b] <= 1'b0;
        cache_valid <= 1'b0;
      end else begin
        e1_valid[b] <= issue;
        e2_valid[b] <= e1_valid[b] & e1_read[b];
        if (swap) begin
          cache_valid <= 1'b0;
        end else if (issue && !issue_read) begin
          cache_valid <= 1'b1;
        end else if (e2_valid[b] && e2_buffer[b] == fill) begin
          cache_valid <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      e1_read[b]   <= issue_read;
      e1_buffer[b] <= fill;
      e1_addr[b]   <= head_addr;
      e1_data[b]   <= new_word;
      e2_buffer[b] <= e1_buffer[b];
      e2_addr[b]   <= e1_addr[b];
      e2_mask[b]   <= e1_data[b] | (merge ? head_mask : 64'd0);
      if (issue && !issue_read) begin
        cache_addr <= head_addr;
        cache_word <= new_word;
      end else if (e2_valid[b] && e2_buffer[b] == fill) begin
        cache_addr <= e2_addr[b];
        cache_word <= pending_word;
      end
    end
  end

  // ==========================================================================
  // Mask ports
  // ==========================================================================

  for (genvar m = 0; m < 4; m++) begin : g_port
    localparam int B = m % 2;
    localparam int F = m / 2;

    logic first;
    logic second;
    logic reader;

    assign first  = e1_valid[B] & (e1_buffer[B] == 1'(F));
    assign second = e2_valid[B] & (e2_buffer[B] == 1'(F));
    assign reader = drain_read & (drain_buffer == 1'(F)) & (drain_read_tile[0] == 1'(B));

    assign mask_ce[m]          = first | second | reader;
    assign mask_we[m]          = (first & ~e1_read[B]) | second;
    assign mask_addr[8*m +: 8] = first ? e1_addr[B] : (second ? e2_addr[B] : drain_read_tile[8:1]);
    assign mask_wd[64*m +: 64] = first ? e1_data[B] : (mask_rd[64*m +: 64] | e2_mask[B]);

    // The checks start once the reset has been seen: from a random start the
    // state means nothing until the synchronized reset has reached it. The
    // flag serves the assertions only, which synthesis ignores.
    logic checks_on = 1'b0;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        checks_on <= 1'b1;
      end
    end

    // One user a cycle for each mask
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (32'(first) + 32'(second) + 32'(reader) <= 1);
      end
    end
  end

  // ==========================================================================
  // Touched bits
  // ==========================================================================

  logic [511:0] set_mask;
  logic [511:0] clear_mask;

  // Tile and group decode
  always_comb begin
    set_mask = '0;
    if (set_valid[0]) begin
      set_mask = set_mask | (512'd1 << {set_addr[0], 1'b0});
    end
    if (set_valid[1]) begin
      set_mask = set_mask | (512'd1 << {set_addr[1], 1'b1});
    end
    clear_mask = '0;
    if (drain_clear) begin
      clear_mask = {480'd0, 32'hFFFF_FFFF} << {drain_clear_group, 5'd0};
    end
  end

  // Set by the engines, cleared by the drain; a clear wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      touched <= '0;
    end else begin
      touched[511:0]    <= (touched[511:0]    | (fill == 1'b0 ? set_mask : '0))
                           & ~(drain_buffer == 1'b0 ? clear_mask : '0);
      touched[1023:512] <= (touched[1023:512] | (fill == 1'b1 ? set_mask : '0))
                           & ~(drain_buffer == 1'b1 ? clear_mask : '0);
    end
  end

endmodule
