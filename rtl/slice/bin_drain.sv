// ============================================================================
// bin_drain.sv  Drain of the closed buffer in tile order
// ============================================================================

module bin_drain (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          drain_start,
  input  logic          drain_buffer,
  output logic          drain_done,
  output logic          read_valid,
  output logic [8:0]    read_tile,
  output logic          clear_valid,
  output logic [3:0]    clear_group,
  input  logic [1023:0] touched,
  input  logic [255:0]  mask_rd,
  output logic          drain_valid,
  input  logic          drain_ready,
  output logic          drain_last,
  output logic [8:0]    drain_tile,
  output logic [63:0]   drain_mask
);

  // Output queue, also the limit of beats in flight
  localparam int DEPTH = 3;

  // ==========================================================================
  // Group summary
  // ==========================================================================

  logic [511:0] live;
  logic [15:0]  summary;
  logic [15:0]  fetched;
  logic [15:0]  remaining;
  logic         active;

  assign live = drain_buffer ? touched[1023:512] : touched[511:0];

  // The summary lags the touched bits by a cycle, and the group clear by two,
  // so groups already fetched are masked out.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      summary[g] <= |live[32*g +: 32];
    end
  end

  assign remaining = summary & ~fetched;

  // ==========================================================================
  // Group fetch
  // ==========================================================================

  logic [15:0] fetch_select;
  logic [3:0]  fetch_group;
  logic [31:0] fetch_bits;
  logic        fetch;
  logic        next_valid;
  logic [3:0]  next_group;
  logic [31:0] next_bits;
  logic        next_taken;

  // Lowest remaining group
  always_comb begin
    fetch_select = '0;
    fetch_group  = '0;
    for (int g = 15; g >= 0; g--) begin
      if (remaining[g]) begin
        fetch_select    = '0;
        fetch_select[g] = 1'b1;
        fetch_group     = 4'(g);
      end
    end
  end

  always_comb begin
    fetch_bits = '0;
    for (int g = 0; g < 16; g++) begin
      fetch_bits = fetch_bits | (live[32*g +: 32] & {32{fetch_select[g]}});
    end
  end

  // Next group register
  assign fetch = active & (|remaining) & (~next_valid | next_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched     <= '0;
      next_valid  <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      if (drain_start) begin
        fetched <= '0;
      end else if (fetch) begin
        fetched <= fetched | fetch_select;
      end
      next_valid  <= fetch | (next_valid & ~next_taken);
      clear_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    clear_group <= fetch_group;
    if (fetch) begin
      next_group <= fetch_group;
      next_bits  <= fetch_bits;
    end
  end

  // ==========================================================================
  // Tile pick
  // ==========================================================================

  logic             current_valid;
  logic [3:0]       current_group;
  logic [31:0]      current_bits;
  logic [31:0]      below;
  logic [31:0]      lowest;
  logic [4:0]       lowest_index;
  logic             current_done;
  logic             room;
  logic             pick;
  logic             last;
  logic             empty_batch;
  logic             finish;
  logic             pending_valid;
  logic             pending_last;
  logic             pending_zero;
  logic [8:0]       pending_tile;
  logic             data_valid;
  logic             data_last;
  logic             data_zero;
  logic [8:0]       data_tile;
  logic [DEPTH-1:0] occupied;

  // Lowest bit and the rest
  always_comb begin
    below        = '0;
    lowest_index = '0;
    for (int i = 1; i < 32; i++) begin
      below[i] = below[i-1] | current_bits[i-1];
    end
    lowest = current_bits & ~below;
    for (int i = 0; i < 32; i++) begin
      if (lowest[i]) begin
        lowest_index = 5'(i);
      end
    end
  end

  assign current_done = ~|(current_bits & below);

  // Room counts beats not yet in the queue, since departures are not known in time
  always_comb begin
    case (32'(pending_valid) + 32'(data_valid))
      0:       room = ~occupied[DEPTH-1];
      1:       room = ~occupied[DEPTH-2];
      default: room = ~occupied[DEPTH-3];
    endcase
  end

  // Pick, last beat and empty batch
  assign pick        = current_valid & room;
  assign next_taken  = next_valid & (~current_valid | (pick & current_done));
  assign last        = current_done & ~next_valid & ~|remaining;
  assign empty_batch = active & ~current_valid & ~next_valid & ~|remaining & ~|fetched & room;
  assign finish      = (pick & last) | empty_batch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      current_valid <= 1'b0;
      pending_valid <= 1'b0;
      data_valid    <= 1'b0;
      drain_done    <= 1'b0;
    end else begin
      active        <= drain_start | (active & ~finish);
      pending_valid <= pick | empty_batch;
      data_valid    <= pending_valid;
      drain_done    <= finish;
      if (next_taken) begin
        current_valid <= 1'b1;
      end else if (pick && current_done) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_taken) begin
      current_group <= next_group;
      current_bits  <= next_bits;
    end else if (pick) begin
      current_bits  <= current_bits & ~lowest;
    end
    pending_last <= last | empty_batch;
    pending_zero <= ~pick;
    pending_tile <= pick ? {current_group, lowest_index} : 9'd0;
    data_last    <= pending_last;
    data_zero    <= pending_zero;
    data_tile    <= pending_tile;
  end

  // Mask read
  assign read_valid = pending_valid & ~pending_zero;
  assign read_tile  = pending_tile;

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic        depart;
  logic [63:0] data_mask;
  logic        entry_last [DEPTH];
  logic [8:0]  entry_tile [DEPTH];
  logic [63:0] entry_mask [DEPTH];

  // Read data is taken in the cycle after the read, the only cycle it is valid
  assign data_mask = data_zero ? 64'd0 : mask_rd[64*(2*drain_buffer+data_tile[0]) +: 64];
  assign depart    = occupied[0] & drain_ready;

  // Occupancy
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic stays;
      logic first_free;
      stays      = depart ? (i + 1 < DEPTH && occupied[(i+1)%DEPTH]) : occupied[i];
      first_free = ~stays & (i == 0 || (depart ? occupied[i] : occupied[(i+DEPTH-1)%DEPTH]));
      if (!rst_n) begin
        occupied[i] <= 1'b0;
      end else begin
        occupied[i] <= stays | (data_valid & first_free);
      end
    end
  end

  // Shift and append
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (depart && i + 1 < DEPTH && occupied[(i+1)%DEPTH]) begin
        entry_last[i] <= entry_last[(i+1)%DEPTH];
        entry_tile[i] <= entry_tile[(i+1)%DEPTH];
        entry_mask[i] <= entry_mask[(i+1)%DEPTH];
      end else if (!occupied[i] || depart) begin
        entry_last[i] <= data_last;
        entry_tile[i] <= data_tile;
        entry_mask[i] <= data_mask;
      end
    end
  end

  assign drain_valid = occupied[0];
  assign drain_last  = entry_last[0];
  assign drain_tile  = entry_tile[0];
  assign drain_mask  = entry_mask[0];

endmodule
