// ============================================================================
// bin_tail_update.sv  Tail table, block allocation, list writes and sweep
// ============================================================================

module bin_tail_update (
  input  logic             clk,
  input  logic             rst_n,

  // Entries from the merge
  input  logic             entry_valid,
  output logic             entry_ready,
  input  logic [10:0]      entry_list,
  input  logic [15:0]      entry_batch,
  input  logic [63:0]      entry_mask,

  // Sweep
  output logic             tail_empty,
  input  logic             sweep_start,
  output logic             sweep_done,

  // Configuration
  input  logic [1:0][31:0] cfg_pool_base,
  input  logic [1:0][23:0] cfg_pool_blocks,
  input  logic [1:0][31:0] cfg_list_end_base,

  // List writes to the AXI issue
  output logic             list_valid,
  input  logic             list_take,
  output logic             list_frame_end,
  output logic [39:4]      list_address,
  output logic [91:0]      list_data,

  // Events and status
  output logic             ev_entry,
  output logic             ev_entry_dropped,
  output logic             init_done,
  output logic             tail_idle
);

  localparam logic [23:0] FIRST_SHARED = 24'd2048;
  localparam logic [3:0]  BLOCK_FULL   = 4'd15;
  localparam logic [3:0]  LINK_SLOT    = 4'd15;

  // ==========================================================================
  // Frame and phase
  // ==========================================================================

  logic        frame_set;
  logic [31:0] pool_base;
  logic [7:0]  pool_base_next;
  logic [23:0] pool_blocks;
  logic [31:0] list_end_base;
  logic        write_phase;
  logic        clear_active;
  logic        sweep_active;
  logic        sweep_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_set <= 1'b0;
    end else if (sweep_finish) begin
      frame_set <= ~frame_set;
    end
  end

  // The set changes only at the end of a sweep, long before the next entry,
  // so its configuration is taken through a register.
  always_ff @(posedge clk) begin
    pool_base      <= cfg_pool_base[frame_set];
    pool_base_next <= cfg_pool_base[frame_set][31:24] + 8'd1;
    pool_blocks    <= cfg_pool_blocks[frame_set];
    list_end_base  <= cfg_list_end_base[frame_set];
  end

  // Read cycles and write cycles alternate once the start-up clear is over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else if (!clear_active) begin
      write_phase <= ~write_phase;
    end
  end

  // ==========================================================================
  // Start-up clear
  // ==========================================================================

  logic [10:0] clear_list;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_list   <= 11'd0;
      init_done    <= 1'b0;
    end else if (clear_active) begin
      clear_list <= clear_list + 11'd1;
      if (&clear_list) begin
        clear_active <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic [3:0][39:4] queue_address;
  logic [3:0][91:0] queue_data;
  logic [3:0]       queue_frame_end;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic [1:0]       push_count;
  logic [3:0]       link_select;
  logic [3:0]       entry_select;
  logic [3:0]       beat_select;
  logic [39:4]      link_address;
  logic [91:0]      link_data;
  logic [39:4]      entry_address;
  logic [91:0]      entry_data;
  logic [39:4]      beat_address;
  logic [91:0]      beat_data;
  logic             beat_frame_end;

  // Each slot picks its own source, so no wide mux stands in series with
  // the slot's write enable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (link_select[i]) begin
        queue_address[i]   <= link_address;
        queue_data[i]      <= link_data;
        queue_frame_end[i] <= 1'b0;
      end else if (beat_select[i]) begin
        queue_address[i]   <= beat_address;
        queue_data[i]      <= beat_data;
        queue_frame_end[i] <= beat_frame_end;
      end else if (entry_select[i]) begin
        queue_address[i]   <= entry_address;
        queue_data[i]      <= entry_data;
        queue_frame_end[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + push_count;
      queue_read  <= queue_read + {1'b0, list_take};
      queue_count <= queue_count + {1'b0, push_count} - {2'd0, list_take};
    end
  end

  assign list_valid     = (queue_count != 3'd0);
  assign list_address   = queue_address[queue_read];
  assign list_data      = queue_data[queue_read];
  assign list_frame_end = queue_frame_end[queue_read];

  // ==========================================================================
  // Cycle t: read
  // ==========================================================================

  logic        captured_valid;
  logic        captured_keep;
  logic        captured_taken;
  logic [2:0]  captured_writes;
  logic        accept;

  logic        read_valid;
  logic        read_forward;
  logic        read_list_fits;
  logic [10:0] read_list;
  logic [15:0] read_batch;
  logic [63:0] read_mask;

  assign captured_writes = {2'd0, captured_valid & captured_keep} + {2'd0, captured_valid & captured_taken};

  // Room for two more writes after those of the entry already captured
  assign entry_ready = init_done & ~write_phase & ~sweep_active
                     & (queue_count + captured_writes <= 3'd2);
  assign accept      = entry_valid & entry_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= accept;
    end
  end

  // The captured entry's word is written in the next cycle, too late for
  // this read, so a later entry of the same list takes it from the register.
  // The read registers load in every read cycle, taken or not, which keeps
  // the room test off their enables; they still hold the captured entry
  // until this read.
  always_ff @(posedge clk) begin
    if (!write_phase) begin
      read_forward   <= captured_valid & (read_list == entry_list);
      read_list_fits <= ({13'd0, entry_list} < pool_blocks);
      read_list      <= entry_list;
      read_batch     <= entry_batch;
      read_mask      <= entry_mask;
    end
  end

  // ==========================================================================
  // Cycle t+1: capture
  // ==========================================================================

  logic [38:0] read_data;
  logic [27:0] issue_word;
  logic [27:0] tail_word;
  logic        tail_clear;
  logic        tail_full;
  logic        counter_fits;

  // The macro's output arrives late and far from the logic, so this cycle
  // takes only the word and the few flags that the room test needs.
  assign tail_word  = read_forward ? issue_word : read_data[27:0];
  assign tail_clear = (tail_word[27:24] == 4'd0);
  assign tail_full  = (tail_word[27:24] == BLOCK_FULL);

  logic [27:0] captured_word;
  logic        captured_clear;
  logic        captured_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      captured_word  <= tail_word;
      captured_clear <= tail_clear;
      captured_full  <= tail_full;
      captured_keep  <= tail_clear ? read_list_fits : (~tail_full | counter_fits);
      captured_taken <= tail_full & counter_fits;
    end
  end

  // ==========================================================================
  // Cycle t+2: compute
  // ==========================================================================

  logic [23:0] block_counter;
  logic        counter_stepped;
  logic        counter_fits_now;
  logic        counter_fits_next;
  logic [23:0] entry_block;
  logic [3:0]  entry_slot;
  logic [3:0]  new_count;

  always_comb begin
    entry_block = captured_word[23:0];
    entry_slot  = captured_word[27:24];
    new_count   = captured_word[27:24] + 4'd1;
    if (captured_clear) begin
      entry_block = {13'd0, read_list};
      entry_slot  = 4'd0;
      new_count   = 4'd1;
    end else if (captured_full) begin
      entry_block = block_counter;
      entry_slot  = 4'd0;
      new_count   = 4'd1;
    end
  end

  // Shared block counter, never past POOL_BLOCKS. Both of its tests trail
  // the counter by a cycle, so the one for a counter that has just stepped
  // is taken from the count before the step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_counter     <= FIRST_SHARED;
      counter_stepped   <= 1'b0;
      counter_fits_now  <= 1'b0;
      counter_fits_next <= 1'b0;
    end else begin
      if (sweep_finish) begin
        block_counter <= FIRST_SHARED;
      end else if (captured_valid & captured_taken) begin
        block_counter <= block_counter + 24'd1;
      end
      counter_stepped   <= captured_valid & captured_taken;
      counter_fits_now  <= (block_counter < pool_blocks);
      counter_fits_next <= (block_counter + 24'd1 < pool_blocks);
    end
  end

  assign counter_fits = counter_stepped ? counter_fits_next : counter_fits_now;

  logic        issue_valid;
  logic        issue_keep;
  logic        issue_taken;
  logic [10:0] issue_list;
  logic [24:0] issue_entry_low;
  logic [24:0] issue_link_low;
  logic [3:0]  issue_slot;
  logic [23:0] issue_next;
  logic [15:0] issue_batch;
  logic [63:0] issue_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= captured_valid;
    end
  end

  // A dropped entry leaves the word as it was
  always_ff @(posedge clk) begin
    if (captured_valid) begin
      issue_keep          <= captured_keep;
      issue_taken         <= captured_taken;
      issue_list          <= read_list;
      issue_word          <= captured_keep ? {new_count, entry_block} : captured_word;
      issue_entry_low     <= {1'b0, pool_base[23:0]} + {1'b0, entry_block};
      issue_link_low      <= {1'b0, pool_base[23:0]} + {1'b0, captured_word[23:0]};
      issue_slot          <= entry_slot;
      issue_next          <= entry_block;
      issue_batch         <= read_batch;
      issue_mask          <= read_mask;
    end
  end

  // ==========================================================================
  // Cycle t+3: write and issue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_entry         <= 1'b0;
      ev_entry_dropped <= 1'b0;
    end else begin
      ev_entry         <= issue_valid & issue_keep;
      ev_entry_dropped <= issue_valid & ~issue_keep;
    end
  end

  assign tail_empty = ~read_valid & ~captured_valid & ~issue_valid;

  // ==========================================================================
  // Sweep
  // ==========================================================================

  logic [10:0] sweep_list;
  logic        sweep_room;
  logic        sweep_read;
  logic        sweep_write;
  logic [27:0] sweep_even_word;
  logic [27:0] sweep_odd_word;
  logic        beat_pending;
  logic [9:0]  beat_pair;
  logic [31:0] beat_base;
  logic [27:0] even_end;
  logic [27:0] odd_end;

  // Room for the pair's list-end beat is checked before its first read
  assign sweep_room   = (queue_count + {2'd0, beat_pending} <= 3'd3);
  assign sweep_read   = sweep_active & ~write_phase & (sweep_list[0] | sweep_room);
  assign sweep_finish = beat_pending & (&beat_pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_write  <= 1'b0;
      sweep_list   <= 11'd0;
      beat_pending <= 1'b0;
      sweep_done   <= 1'b0;
    end else begin
      sweep_write <= sweep_read;
      sweep_done  <= sweep_finish;
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end else if (sweep_write & (&sweep_list)) begin
        sweep_active <= 1'b0;
      end
      if (sweep_write) begin
        sweep_list <= sweep_list + 11'd1;
      end
      beat_pending <= sweep_write & sweep_list[0];
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_write && !sweep_list[0]) begin
      sweep_even_word <= read_data[27:0];
    end
    if (sweep_write && sweep_list[0]) begin
      sweep_odd_word <= read_data[27:0];
      beat_pair      <= sweep_list[10:1];
    end
  end

  // List-end table address, bits 39:8 stepped once every sixteen beats
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      beat_base <= list_end_base;
    end else if (beat_pending && (&beat_pair[3:0])) begin
      beat_base <= beat_base + 32'd1;
    end
  end

  // An empty list ends at its own first block
  always_comb begin
    even_end = sweep_even_word;
    odd_end  = sweep_odd_word;
    if (sweep_even_word[27:24] == 4'd0) begin
      even_end = {17'd0, beat_pair, 1'b0};
    end
    if (sweep_odd_word[27:24] == 4'd0) begin
      odd_end = {17'd0, beat_pair, 1'b1};
    end
  end

  // ==========================================================================
  // Queue inputs
  // ==========================================================================

  logic issue_push;

  assign issue_push = issue_valid & issue_keep;

  // The pool address adds in two steps: the block into the low 24 bits of
  // the base in cycle t+2, and the carry into the top 8 bits here.
  assign link_address   = {issue_link_low[24] ? pool_base_next : pool_base[31:24], issue_link_low[23:0],
                           LINK_SLOT};
  assign link_data      = {68'd0, issue_next};
  assign entry_address  = {issue_entry_low[24] ? pool_base_next : pool_base[31:24], issue_entry_low[23:0],
                           issue_slot};
  assign entry_data     = {1'b0, issue_list, issue_batch, issue_mask};
  assign beat_address   = {beat_base, beat_pair[3:0]};
  assign beat_data      = {odd_end, 36'd0, even_end};
  assign beat_frame_end = &beat_pair;

  // A taken block's link goes ahead of the entry that lands in it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      link_select[i]  = issue_push & issue_taken & (queue_write == 2'(i));
      entry_select[i] = issue_push & (queue_write + {1'b0, issue_taken} == 2'(i));
      beat_select[i]  = beat_pending & (queue_write == 2'(i));
    end
    push_count = {1'b0, issue_push | beat_pending} + {1'b0, issue_push & issue_taken};
  end

  // ==========================================================================
  // Tail table
  // ==========================================================================

  logic        table_enable;
  logic        table_write;
  logic [10:0] table_address;
  logic [38:0] table_data;

  // A read cycle reads whenever an entry is offered, taken or not, which
  // keeps the room test off the macro's enable pin.
  always_comb begin
    table_data = {11'd0, issue_word};
    if (clear_active) begin
      table_enable  = 1'b1;
      table_write   = 1'b1;
      table_address = clear_list;
      table_data    = 39'd0;
    end else if (write_phase) begin
      table_enable  = issue_valid | sweep_write;
      table_write   = 1'b1;
      table_address = issue_valid ? issue_list : sweep_list;
      if (!issue_valid) begin
        table_data = 39'd0;
      end
    end else begin
      table_enable  = entry_valid | sweep_active;
      table_write   = 1'b0;
      table_address = sweep_active ? sweep_list : entry_list;
    end
  end

  bin_sram_tail u_tail (
    .clk          (clk),
    .enable       (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_data),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_idle <= 1'b0;
    end else begin
      tail_idle <= tail_empty & (queue_count == 3'd0) & ~sweep_active & ~beat_pending & init_done;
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
      assert ({1'b0, queue_count} + {2'd0, push_count} <= 4'd4 + {3'd0, list_take})
        else $error("write pushed into a full write queue");
      assert (!(list_take && queue_count == 3'd0))
        else $error("write taken from an empty write queue");
      assert (!(issue_push && beat_pending))
        else $error("entry and list-end beat issued in one cycle");
    end
  end

endmodule
