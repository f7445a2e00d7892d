// ============================================================================
// bin_apb_regs.sv  APB slave and master configuration copy
// ============================================================================

module bin_apb_regs (
  input  logic        pclk,
  input  logic        preset_n,

  // APB port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Register crossing
  output logic        cross_req,
  output logic [1:0]  cross_op,
  output logic [5:0]  cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        cfg_loaded
);

  localparam logic [1:0]  OP_READ      = 2'd0;
  localparam logic [1:0]  OP_WRITE     = 2'd1;
  localparam logic [1:0]  OP_LOADED    = 2'd2;

  localparam logic [1:0]  KIND_RELOAD  = 2'd0;
  localparam logic [1:0]  KIND_COPY    = 2'd1;
  localparam logic [1:0]  KIND_APB     = 2'd2;

  localparam logic [1:0]  PHASE_START  = 2'd0;
  localparam logic [1:0]  PHASE_RELOAD = 2'd1;
  localparam logic [1:0]  PHASE_RUN    = 2'd2;

  localparam int          CONFIG_WORDS = 17;
  localparam logic [4:0]  LAST_CONFIG  = 5'd16;
  localparam logic [4:0]  COPY_LOADED  = 5'd17;
  localparam logic [31:0] BLOCK_ID     = 32'h4249_4E31;
  localparam logic [31:0] SCREEN_RESET = 32'h0000_2040;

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

  function automatic logic [5:0] config_address(input logic [4:0] index);
    return (index == 5'd0) ? 6'd1 : {1'b0, index} + 6'd7;
  endfunction

  function automatic logic [4:0] config_index(input logic [5:0] address);
    return (address == 6'd1) ? 5'd0 : 5'(address - 6'd7);
  endfunction

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic ack_sync;
  logic loaded_sync;

  bin_sync u_sync_ack (
    .clk (pclk),
    .in  (cross_ack),
    .out (ack_sync)
  );

  bin_sync u_sync_loaded (
    .clk (pclk),
    .in  (cfg_loaded),
    .out (loaded_sync)
  );

  // ==========================================================================
  // APB decode
  // ==========================================================================

  logic [5:0] apb_word;
  logic       apb_page;
  logic       is_id;
  logic       is_config;
  logic       is_command;
  logic       is_clk_read;
  logic       is_mapped;
  logic       is_crossing;

  assign apb_word    = apb_paddr[7:2];
  assign apb_page    = (apb_paddr[11:8] == 4'd0);
  assign is_id       = apb_page & (apb_word == 6'd0);
  assign is_config   = apb_page & ((apb_word == 6'd1) | ((apb_word >= 6'd8) & (apb_word <= 6'd23)));
  assign is_command  = apb_page & ((apb_word == 6'd2) | (apb_word == 6'd3));
  assign is_clk_read = apb_page & ((apb_word == 6'd4) | (apb_word == 6'd5) |
                                   ((apb_word >= 6'd32) & (apb_word <= 6'd41)));
  assign is_mapped   = is_id | is_config | is_command | is_clk_read;
  assign is_crossing = apb_pwrite ? (is_config | is_command) : is_clk_read;

  // ==========================================================================
  // Control state
  // ==========================================================================

  logic [1:0]  phase;
  logic [1:0]  start_count;
  logic [4:0]  sequence_step;
  logic [1:0]  cross_kind;
  logic        finish;
  logic [31:0] read_word;
  logic        transfer_open;
  logic        apb_waiting;

  logic        engine_idle;
  logic        engine_done;
  logic        apb_decode;
  logic        apb_complete;
  logic        apb_request;
  logic        issue_reload;
  logic        issue_copy;
  logic        issue_apb;
  logic        issue;
  logic        reload_store;
  logic        abandon_reload;

  assign engine_idle  = ~cross_req & ~ack_sync;
  assign engine_done  = cross_req & ack_sync;

  assign apb_decode   = apb_psel & ~transfer_open & (phase == PHASE_RUN);
  assign apb_complete = apb_psel & apb_penable & apb_pready;
  assign apb_request  = apb_waiting | (apb_decode & is_crossing);

  // Operation choice
  // A clk side that is not loaded has lost its shadow, so a reload under way
  // is dropped in favour of the reset values rather than mixing the two.
  assign abandon_reload = (phase == PHASE_RELOAD) & ~loaded_sync & (engine_idle | finish);
  assign reload_store   = (phase == PHASE_RELOAD) & loaded_sync & finish;
  assign issue_reload   = (phase == PHASE_RELOAD) & loaded_sync & engine_idle;
  assign issue_copy     = (phase == PHASE_RUN) & ~loaded_sync & engine_idle;
  assign issue_apb      = (phase == PHASE_RUN) & loaded_sync & engine_idle & apb_request;
  assign issue          = issue_reload | issue_copy | issue_apb;

  // Start, reload and copy sequence
  // After presetn the start waits for four cycles of ack low. An acknowledge
  // owed to an abandoned operation has then come and gone even after a reset
  // shorter than the minimum.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      phase         <= PHASE_START;
      start_count   <= 2'd0;
      sequence_step <= 5'd0;
    end else begin
      case (phase)
        PHASE_START: begin
          if (ack_sync) begin
            start_count <= 2'd0;
          end else if (start_count == 2'd3) begin
            phase <= PHASE_RELOAD;
          end else begin
            start_count <= start_count + 2'd1;
          end
        end

        PHASE_RELOAD: begin
          if (abandon_reload) begin
            phase         <= PHASE_RUN;
            sequence_step <= 5'd0;
          end else if (finish) begin
            if (sequence_step == LAST_CONFIG) begin
              phase         <= PHASE_RUN;
              sequence_step <= 5'd0;
            end else begin
              sequence_step <= sequence_step + 5'd1;
            end
          end
        end

        default: begin
          if (finish && (cross_kind == KIND_COPY)) begin
            if (sequence_step == COPY_LOADED) begin
              sequence_step <= 5'd0;
            end else begin
              sequence_step <= sequence_step + 5'd1;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Master configuration
  // ==========================================================================

  logic [31:0] master [CONFIG_WORDS];
  logic [31:0] master_apb_word;
  logic [31:0] master_copy_word;
  logic        master_load;
  logic [4:0]  master_index;
  logic [31:0] master_word;

  always_comb begin
    master_apb_word  = 32'h0;
    master_copy_word = 32'h0;
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (config_index(apb_word) == 5'(i)) begin
        master_apb_word = master[i];
      end
      if (sequence_step == 5'(i)) begin
        master_copy_word = master[i];
      end
    end
  end

  assign master_load  = reload_store | (issue_apb & apb_pwrite & is_config);
  assign master_index = reload_store ? sequence_step : config_index(apb_word);
  assign master_word  = reload_store ? read_word : apb_pwdata;

  always_ff @(posedge pclk) begin
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (!preset_n || abandon_reload) begin
        master[i] <= reset_value(5'(i));
      end else if (master_load && (master_index == 5'(i))) begin
        master[i] <= master_word & field_mask(5'(i));
      end
    end
  end

  // ==========================================================================
  // Crossing request
  // ==========================================================================

  logic [1:0]  issue_op;
  logic [5:0]  issue_addr;
  logic [31:0] issue_wdata;
  logic [1:0]  issue_kind;

  always_comb begin
    issue_op    = apb_pwrite ? OP_WRITE : OP_READ;
    issue_addr  = apb_word;
    issue_wdata = apb_pwdata;
    issue_kind  = KIND_APB;
    if (issue_reload) begin
      issue_op    = OP_READ;
      issue_addr  = config_address(sequence_step);
      issue_wdata = 32'h0;
      issue_kind  = KIND_RELOAD;
    end else if (issue_copy) begin
      issue_op    = (sequence_step == COPY_LOADED) ? OP_LOADED : OP_WRITE;
      issue_addr  = config_address(sequence_step);
      issue_wdata = master_copy_word;
      issue_kind  = KIND_COPY;
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      cross_req  <= 1'b0;
      cross_kind <= KIND_APB;
    end else if (issue) begin
      cross_req  <= 1'b1;
      cross_kind <= issue_kind;
    end else if (engine_done) begin
      cross_req  <= 1'b0;
    end
  end

  // Request fields have no reset. The clk side can still see a request that
  // presetn has just dropped, and it must then capture the whole operation,
  // not a mixture of it and reset values.
  always_ff @(posedge pclk) begin
    if (issue) begin
      cross_op    <= issue_op;
      cross_addr  <= issue_addr;
      cross_wdata <= issue_wdata;
    end
  end

  // Read data capture
  // The clk side holds cross_rdata while ack is up, and only this register
  // samples it; every other use takes read_word a cycle later.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      finish    <= 1'b0;
      read_word <= 32'h0;
    end else begin
      finish <= engine_done;
      if (engine_done) begin
        read_word <= cross_rdata;
      end
    end
  end

  // ==========================================================================
  // APB response
  // ==========================================================================

  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'h0;
    if (!apb_pwrite && is_id) begin
      local_rdata = BLOCK_ID;
    end else if (!apb_pwrite && is_config) begin
      local_rdata = master_apb_word;
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      transfer_open <= 1'b0;
      apb_waiting   <= 1'b0;
    end else begin
      if (apb_complete) begin
        transfer_open <= 1'b0;
      end else if (apb_decode) begin
        transfer_open <= 1'b1;
      end

      if (issue_apb) begin
        apb_waiting <= 1'b0;
      end else if (apb_decode && is_crossing) begin
        apb_waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'h0;
    end else if (apb_complete) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'h0;
    end else if (apb_decode && !is_crossing) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= ~is_mapped;
      apb_prdata  <= local_rdata;
    end else if (finish && (cross_kind == KIND_APB)) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata  <= (cross_op == OP_READ) ? read_word : 32'h0;
    end
  end

endmodule
