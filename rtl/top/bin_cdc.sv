// ============================================================================
// bin_cdc.sv  Register crossing, shadow configuration and counters
// ============================================================================

module bin_cdc (
  input  logic             clk,
  input  logic             rst_n,

  // Register crossing
  input  logic             cross_req,
  input  logic [1:0]       cross_op,
  input  logic [5:0]       cross_addr,
  input  logic [31:0]      cross_wdata,
  output logic             cross_ack,
  output logic [31:0]      cross_rdata,

  // Shadow configuration
  output logic [7:0]       cfg_width,
  output logic [7:0]       cfg_height,
  output logic [1:0][31:0] cfg_pool_base,
  output logic [1:0][23:0] cfg_pool_blocks,
  output logic [1:0][31:0] cfg_list_end_base,
  output logic [1:0][31:0] cfg_prim_base,
  output logic [1:0][15:0] cfg_prim_batches,
  output logic             cfg_loaded,
  output logic [1:0]       release_set,

  // Front events and status
  input  logic             ev_primitive,
  input  logic             ev_state_packet,
  input  logic             ev_batch,
  input  logic             ev_unwritten_slot,
  input  logic             ev_stray_beat,
  input  logic             front_idle,

  // Back events and status
  input  logic             ev_frame,
  input  logic             ev_entry,
  input  logic             ev_entry_dropped,
  input  logic             ev_id_dropped,
  input  logic             ev_axi_error,
  input  logic             ev_pool_small,
  input  logic             back_idle,
  input  logic [1:0]       set_held,
  input  logic [1:0]       set_filling,
  input  logic             init_done
);

  localparam logic [1:0]  OP_READ        = 2'd0;
  localparam logic [1:0]  OP_WRITE       = 2'd1;
  localparam logic [1:0]  OP_LOADED      = 2'd2;

  localparam logic [1:0]  STEP_HOLD      = 2'd0;
  localparam logic [1:0]  STEP_IDLE      = 2'd1;
  localparam logic [1:0]  STEP_EXECUTE   = 2'd2;
  localparam logic [1:0]  STEP_ACK       = 2'd3;

  localparam logic [5:0]  ADDR_SCREEN    = 6'd1;
  localparam logic [5:0]  ADDR_RELEASE   = 6'd2;
  localparam logic [5:0]  ADDR_CLEAR     = 6'd3;
  localparam logic [5:0]  ADDR_STATUS    = 6'd4;
  localparam logic [5:0]  ADDR_ERROR     = 6'd5;
  localparam logic [5:0]  ADDR_SET_FIRST = 6'd8;
  localparam logic [5:0]  ADDR_SET_LAST  = 6'd23;
  localparam logic [5:0]  ADDR_COUNTER   = 6'd32;

  localparam int          CONFIG_WORDS   = 17;
  localparam int          COUNTERS       = 10;
  localparam logic [5:0]  HOLDOFF_LAST   = 6'd47;
  localparam logic [31:0] SCREEN_RESET   = 32'h0000_2040;

  // ==========================================================================
  // Configuration word layout
  // ==========================================================================

  // Index 0 is SCREEN, then eight words for each set
  function automatic logic [31:0] field_mask(input logic [4:0] index);
    logic [2:0] offset;
    offset = index[2:0] - 3'd1;
    if (index == 5'd0) begin
      return 32'h0000_FFFF;
    end
    case (offset)
      3'd0, 3'd3, 3'd5: return 32'hFFFF_FF00;
      3'd1, 3'd4, 3'd6: return 32'h0000_00FF;
      3'd2:             return 32'h00FF_FFFF;
      default:          return 32'h0000_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [4:0] index);
    return (index == 5'd0) ? SCREEN_RESET : 32'h0;
  endfunction

  function automatic logic [4:0] config_index(input logic [5:0] address);
    return (address == ADDR_SCREEN) ? 5'd0 : 5'(address - 6'd7);
  endfunction

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic        req_sync;
  logic [1:0]  step;
  logic [5:0]  holdoff_count;
  logic        capture;
  logic        execute;
  logic [1:0]  request_op;
  logic [5:0]  request_addr;
  logic [31:0] request_wdata;

  bin_sync u_sync_req (
    .clk (clk),
    .in  (cross_req),
    .out (req_sync)
  );

  assign capture = (step == STEP_IDLE) & req_sync;
  assign execute = (step == STEP_EXECUTE);

  // Answer sequence
  // After rst_n no request is answered for 48 cycles (45 ns). A request whose
  // acknowledge pclk saw before the reset is dropped within three pclk cycles,
  // so it is gone by then; answering it again would hand pclk a stale
  // acknowledge that it could take for its next operation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step          <= STEP_HOLD;
      holdoff_count <= 6'd0;
      cross_ack     <= 1'b0;
    end else begin
      case (step)
        STEP_HOLD: begin
          if (holdoff_count == HOLDOFF_LAST) begin
            step <= STEP_IDLE;
          end else begin
            holdoff_count <= holdoff_count + 6'd1;
          end
        end

        STEP_IDLE: begin
          if (req_sync) begin
            step <= STEP_EXECUTE;
          end
        end

        STEP_EXECUTE: begin
          step      <= STEP_ACK;
          cross_ack <= 1'b1;
        end

        default: begin
          if (!req_sync) begin
            step      <= STEP_IDLE;
            cross_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request capture
  // The request fields are held by pclk while req is up, and are sampled only
  // here, on the first edge at which the synchronized req is seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_op    <= OP_READ;
      request_addr  <= 6'd0;
      request_wdata <= 32'h0;
    end else if (capture) begin
      request_op    <= cross_op;
      request_addr  <= cross_addr;
      request_wdata <= cross_wdata;
    end
  end

  // Operation decode
  logic       write_op;
  logic       config_hit;
  logic       config_write;
  logic       release_write;
  logic       clear_write;
  logic       loaded_op;
  logic [4:0] shadow_index;

  assign write_op      = execute & (request_op == OP_WRITE);
  assign config_hit    = (request_addr == ADDR_SCREEN) |
                         ((request_addr >= ADDR_SET_FIRST) & (request_addr <= ADDR_SET_LAST));
  assign config_write  = write_op & config_hit;
  assign release_write = write_op & (request_addr == ADDR_RELEASE);
  assign clear_write   = write_op & (request_addr == ADDR_CLEAR);
  assign loaded_op     = execute & (request_op == OP_LOADED);
  assign shadow_index  = config_index(request_addr);

  // ==========================================================================
  // Shadow configuration
  // ==========================================================================

  logic [31:0]             shadow [CONFIG_WORDS];
  logic [CONFIG_WORDS-1:0] written;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (!rst_n) begin
        shadow[i]  <= reset_value(5'(i));
        written[i] <= 1'b0;
      end else if (config_write && (shadow_index == 5'(i))) begin
        shadow[i]  <= request_wdata & field_mask(5'(i));
        written[i] <= 1'b1;
      end
    end
  end

  // Start-up copy
  // The copy counts as done only if every word has been written since
  // rst_n; a reset in the middle of a copy leaves cfg_loaded at 0, and the
  // pclk side starts the copy again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
    end else if (loaded_op && (&written)) begin
      cfg_loaded <= 1'b1;
    end
  end

  // Configuration fields
  assign cfg_width  = shadow[0][7:0];
  assign cfg_height = shadow[0][15:8];

  for (genvar s = 0; s < 2; s++) begin : g_set
    assign cfg_pool_base[s]     = {shadow[8*s+2][7:0], shadow[8*s+1][31:8]};
    assign cfg_pool_blocks[s]   = shadow[8*s+3][23:0];
    assign cfg_list_end_base[s] = {shadow[8*s+5][7:0], shadow[8*s+4][31:8]};
    assign cfg_prim_base[s]     = {shadow[8*s+7][7:0], shadow[8*s+6][31:8]};
    assign cfg_prim_batches[s]  = shadow[8*s+8][15:0];
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_set <= 2'b00;
    end else begin
      release_set <= release_write ? request_wdata[1:0] : 2'b00;
    end
  end

  // ==========================================================================
  // Counters and error bits
  // ==========================================================================

  logic [COUNTERS-1:0] count_event;
  logic [31:0]         counter [COUNTERS];

  // Counter order follows the register map from PRIMITIVES to AXI_ERRORS
  assign count_event = {ev_axi_error, ev_stray_beat, ev_unwritten_slot, ev_id_dropped,
                        ev_entry_dropped, ev_entry, ev_frame, ev_batch,
                        ev_state_packet, ev_primitive};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= 32'h0;
      end else if (count_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  logic [5:0] error;
  logic [5:0] error_event;
  logic [5:0] error_clear;

  // A bit set and cleared in one cycle stays set, so no event is lost
  assign error_event = {ev_axi_error, ev_id_dropped, ev_entry_dropped,
                        ev_pool_small, ev_stray_beat, ev_unwritten_slot};
  assign error_clear = clear_write ? request_wdata[5:0] : 6'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 6'b0;
    end else begin
      error <= (error & ~error_clear) | error_event;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] status;
  logic [31:0] read_value;
  logic [5:0]  counter_offset;

  assign status         = {26'h0, set_filling, set_held, init_done & cfg_loaded, front_idle & back_idle};
  assign counter_offset = request_addr - ADDR_COUNTER;

  always_comb begin
    read_value = 32'h0;
    if (config_hit) begin
      for (int i = 0; i < CONFIG_WORDS; i++) begin
        if (shadow_index == 5'(i)) begin
          read_value = shadow[i];
        end
      end
    end else if (request_addr == ADDR_STATUS) begin
      read_value = status;
    end else if (request_addr == ADDR_ERROR) begin
      read_value = {26'h0, error};
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_offset == 6'(i)) begin
          read_value = counter[i];
        end
      end
    end
  end

  // Read data has no reset. A reset that drops ack can still leave pclk
  // sampling the old ack through its synchronizer, and the data must then
  // still be the value that the acknowledged read returned.
  always_ff @(posedge clk) begin
    if (execute) begin
      cross_rdata <= read_value;
    end
  end

endmodule
