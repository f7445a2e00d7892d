// ============================================================================
// binner_tb.sv  Self-checking top-level bench of the binner
// ============================================================================

`timescale 1ns/1ps

`include "model/bin_model_pkg.sv"
`include "tb/bin_tb_pkg.sv"
`include "tb/bin_tb_apb.sv"
`include "tb/bin_tb_l2.sv"

module binner_tb;

  import bin_model_pkg::*;
  import bin_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_SCREEN          = 12'h004;
  localparam logic [11:0] REG_RELEASE         = 12'h008;
  localparam logic [11:0] REG_ERROR_CLEAR     = 12'h00C;
  localparam logic [11:0] REG_STATUS          = 12'h010;
  localparam logic [11:0] REG_ERROR           = 12'h014;
  localparam logic [11:0] REG_SET             = 12'h020;
  localparam logic [11:0] REG_PRIMITIVES      = 12'h080;
  localparam logic [11:0] REG_STATE_PACKETS   = 12'h084;
  localparam logic [11:0] REG_BATCHES         = 12'h088;
  localparam logic [11:0] REG_FRAMES          = 12'h08C;
  localparam logic [11:0] REG_ENTRIES         = 12'h090;
  localparam logic [11:0] REG_ENTRIES_DROPPED = 12'h094;
  localparam logic [11:0] REG_IDS_DROPPED     = 12'h098;
  localparam logic [11:0] REG_UNWRITTEN_SLOT  = 12'h09C;
  localparam logic [11:0] REG_STRAY_BEATS     = 12'h0A0;
  localparam logic [11:0] REG_AXI_ERRORS      = 12'h0A4;

  // Offsets within a set's block of eight registers
  localparam logic [11:0] SET_POOL_BASE_LO     = 12'h000;
  localparam logic [11:0] SET_POOL_BASE_HI     = 12'h004;
  localparam logic [11:0] SET_POOL_BLOCKS      = 12'h008;
  localparam logic [11:0] SET_LIST_END_BASE_LO = 12'h00C;
  localparam logic [11:0] SET_LIST_END_BASE_HI = 12'h010;
  localparam logic [11:0] SET_PRIM_BASE_LO     = 12'h014;
  localparam logic [11:0] SET_PRIM_BASE_HI     = 12'h018;
  localparam logic [11:0] SET_PRIM_BATCHES     = 12'h01C;

  localparam int ERROR_UNWRITTEN_SLOT = 0;
  localparam int ERROR_STRAY_BEAT     = 1;
  localparam int ERROR_POOL_SMALL     = 2;
  localparam int ERROR_POOL_FULL      = 3;
  localparam int ERROR_PRIM_FULL      = 4;
  localparam int ERROR_AXI_RESP       = 5;

  localparam logic [31:0] ID_VALUE     = 32'h4249_4E31;
  localparam logic [31:0] SCREEN_RESET = 32'h0000_2040;

  localparam int TAIL_CLEAR_CYCLES = 2048;
  localparam int STARTUP_CYCLES    = 2200;
  localparam int SLICE_CREDITS     = 6;

  // Walk width of the slices as built, which the bench cannot read
  localparam int TILES_PER_CYCLE   = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Inputs change a fifth of a period after the clock edge, so that no flop
  // behind a gated or buffered clock sees them change in its own edge's time
  // step

  real  period_ns;
  real  skew;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    real half_low;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));

    // Halves rounded apart to the picosecond keep the period exact
    half_low = $floor(period_ns * 500.0) / 1000.0;
    skew     = $floor(period_ns * 200.0) / 1000.0;
    l2.skew  = skew;
    clk      = 1'b0;
    forever begin
      #(half_low) clk = 1'b1;
      #(period_ns - half_low) clk = 1'b0;
    end
  end

  // Unrelated phase to clk
  initial begin
    pclk = 1'b0;
    #3.217;
    forever begin
      #5.0 pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         geom_valid;
  logic         geom_ready;
  logic [1:0]   geom_kind;
  logic [127:0] geom_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic         axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [287:0] ret_in;
  logic [287:0] ret_out;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  binner dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .geom_valid  (geom_valid),
    .geom_ready  (geom_ready),
    .geom_kind   (geom_kind),
    .geom_data   (geom_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .ret_in      (ret_in),
    .ret_out     (ret_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ==========================================================================
  // L2 and APB master
  // ==========================================================================

  bin_tb_l2 l2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  bin_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string           test_name;
  int unsigned     seed;
  bin_random       random;
  bin_random       noise;
  bin_stream       stream;
  bin_model        model;
  bin_checker      scoreboard;
  bin_l2_memory    memory;

  logic [31:0]     config_expect [logic [11:0]];
  longint unsigned error_marks [6];
  int unsigned     epoch;
  bit              service_enable;
  bit              auto_release;
  longint unsigned cycle_limit;

  // ==========================================================================
  // Geometry source and acceptance monitor
  // ==========================================================================

  longint unsigned cycle;
  bit              presenting;
  bit              source_enable;
  int              source_gap_percent;
  int              source_hold;
  int              hold_left;
  bit              burst_armed;
  int unsigned     burst_words;
  bit              second_beat_last;
  longint unsigned accepted_beats;
  longint unsigned lost_beats;
  bit              record_beats;
  real             beat_times[$];
  logic [1:0]      beat_kinds[$];
  longint unsigned beat_cycles[$];
  int unsigned     low_edges;
  int unsigned     high_edges;
  int unsigned     both_high_edges;
  bit              ready_seen;
  int unsigned     startup_deadline;

  initial begin
    cycle              = 0;
    presenting         = 1'b0;
    source_enable      = 1'b1;
    source_gap_percent = 0;
    source_hold        = 0;
    hold_left          = 0;
    burst_armed        = 1'b0;
    burst_words        = 0;
    second_beat_last   = 1'b0;
    accepted_beats     = 0;
    lost_beats         = 0;
    record_beats       = 1'b0;
    geom_valid         = 1'b0;
    geom_kind          = '0;
    geom_data          = '0;
  end

  function automatic void accept(bin_beat_t beat);
    model.beat(beat.kind, beat.data);
    accepted_beats++;
    if (beat.kind == KIND_STATE_HIGH) begin
      second_beat_last = 1'b1;
    end
    if (record_beats) begin
      beat_times.push_back($realtime);
      beat_kinds.push_back(beat.kind);
      beat_cycles.push_back(cycle);
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (second_beat_last && rst_n && geom_ready) begin
      fail("geom_ready is 1 in the cycle after a second state beat");
    end
    second_beat_last = 1'b0;

    // From idle every slice holds all its credits, so the first words of a
    // burst must never find geom_ready low, whatever their spacing
    if (burst_armed && rst_n && burst_words < SLICE_CREDITS && !geom_ready) begin
      fail($sformatf("geom_ready is 0 after only %0d words from idle", burst_words));
    end

    // Transfer
    if (geom_valid && geom_ready) begin
      if (!presenting || stream.beats.size() == 0) begin
        fail("geometry transfer with no beat offered");
      end else begin
        if (rst_n) begin
          accept(stream.beats[0]);
          if (stream.beats[0].kind inside {KIND_PRIMITIVE, KIND_FLUSH}) begin
            burst_words++;
          end
        end else begin
          lost_beats++;
        end
        void'(stream.beats.pop_front());
      end
      presenting = 1'b0;
      hold_left  = source_hold;
    end

    // Offer; a source in reset withdraws
    if (!rst_n) begin
      presenting = 1'b0;
      geom_valid <= #(skew) 1'b0;
    end else if (!presenting && hold_left == 0 && source_enable && stream.beats.size() != 0 &&
                 !(source_gap_percent != 0 && noise.chance(source_gap_percent))) begin
      presenting = 1'b1;
      geom_valid <= #(skew) 1'b1;
      geom_kind  <= #(skew) stream.beats[0].kind;
      geom_data  <= #(skew) stream.beats[0].data;
    end else if (!presenting) begin
      if (hold_left != 0) begin
        hold_left--;
      end
      geom_valid <= #(skew) 1'b0;
      geom_kind  <= #(skew) noise.next();
      geom_data  <= #(skew) noise.wide();
    end
  end

  // ==========================================================================
  // Return bus
  // ==========================================================================

  logic [287:0] ret_history [4];

  always @(posedge clk) begin
    for (int i = 3; i > 0; i--) begin
      ret_history[i] = ret_history[i-1];
    end
    ret_history[0] = ret_in;
    if (rst_n && high_edges > 8 && ret_out !== ret_history[3]) begin
      fail("ret_out is not ret_in of three cycles before");
    end
    ret_in <= #(skew) {noise.wide(), noise.wide(), noise.next()};
  end

  // ==========================================================================
  // Reset behaviour
  // ==========================================================================

  initial begin
    low_edges       = 0;
    high_edges      = 0;
    both_high_edges = 0;
    ready_seen      = 1'b0;
    ret_in          = '0;
    for (int i = 0; i < 4; i++) begin
      ret_history[i] = '0;
    end
  end

  // The model, the L2 port and the counters share rst_n
  always @(negedge rst_n) begin
    if (model != null) begin
      epoch++;
      model.reset();
      scoreboard.reset();
      memory.forget();
      l2.errors_injected = 0;
      foreach (error_marks[b]) begin
        error_marks[b] = 0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges  = low_edges + 1;
      high_edges = 0;
      ready_seen = 1'b0;
    end else begin
      low_edges  = 0;
      high_edges = high_edges + 1;
    end
    both_high_edges = (rst_n && presetn) ? both_high_edges + 1 : 0;

    if (!rst_n && low_edges >= 5) begin
      if (geom_ready) begin
        fail("geom_ready is 1 while rst_n acts");
      end
      if (axi_awvalid || axi_wvalid || axi_bready) begin
        fail("AXI valid or bready is 1 while rst_n acts");
      end
    end
    if (rst_n && high_edges >= 5 && !axi_bready) begin
      fail("axi_bready is 0 out of reset");
    end
    if (rst_n && geom_ready) begin
      if (high_edges <= TAIL_CLEAR_CYCLES) begin
        fail($sformatf("geom_ready is 1 only %0d cycles after rst_n rose", high_edges));
      end
      ready_seen = 1'b1;
    end
    if (rst_n && !ready_seen && both_high_edges == startup_deadline && high_edges >= startup_deadline) begin
      fail("start-up after rst_n is longer than 2,200 clk and 40 pclk cycles");
    end
  end

  // ==========================================================================
  // Bench
  // ==========================================================================

  // Sequences live in a class so that each task is compiled once rather
  // than inlined at every call
  class bin_bench;

    // ========================================================================
    // Register access
    // ========================================================================

    function bit is_config(logic [11:0] address);
      return address == REG_SCREEN || (address >= REG_SET && address < REG_SET + 12'h040);
    endfunction

    function logic [31:0] config_mask(logic [11:0] address);
      if (address == REG_SCREEN) begin
        return 32'h0000_FFFF;
      end
      case ((address - REG_SET) % 12'h020)
        SET_POOL_BASE_LO, SET_LIST_END_BASE_LO, SET_PRIM_BASE_LO: return 32'hFFFF_FF00;
        SET_POOL_BASE_HI, SET_LIST_END_BASE_HI, SET_PRIM_BASE_HI: return 32'h0000_00FF;
        SET_POOL_BLOCKS:                                          return 32'h00FF_FFFF;
        default:                                                  return 32'h0000_FFFF;
      endcase
    endfunction

    // The operations that go through the register crossing
    function bit crosses(bit write, logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (write) begin
        return is_config(word) || word == REG_RELEASE || word == REG_ERROR_CLEAR;
      end
      return word == REG_STATUS || word == REG_ERROR || (word >= REG_PRIMITIVES && word <= REG_AXI_ERRORS);
    endfunction

    // Retried while presetn cuts it short; every operation may be repeated
    task reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit error);
      bit aborted;
      forever begin
        apb.transfer(write, address, wdata, rdata, error, aborted);
        if (!aborted) begin
          break;
        end
        while (!presetn) begin
          @(posedge pclk);
        end
      end
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit settled;
      settled = apb.since_reset > 0;
      reg_access(1'b0, address, '0, data, error);
      if (error) begin
        fail($sformatf("APB read of 0x%03h gave pslverr", address));
      end
      if (is_config(address) && settled && apb.since_reset > 1 && apb.wait_states != 0) begin
        fail($sformatf("APB read of configuration register 0x%03h took %0d wait states",
                       address, apb.wait_states));
      end
      if (crosses(1'b0, address) && apb.wait_states < 2) begin
        fail($sformatf("APB read of clk-side register 0x%03h gave 0x%08h after %0d wait states",
                       address, data, apb.wait_states));
      end
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit          error;
      reg_access(1'b1, address, data, unused, error);
      if (error) begin
        fail($sformatf("APB write of 0x%03h gave pslverr", address));
      end
      if (crosses(1'b1, address) && apb.wait_states < 2) begin
        fail($sformatf("APB write of 0x%03h completed after %0d wait states", address, apb.wait_states));
      end
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
      end
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    function void config_defaults();
      config_expect[REG_SCREEN] = SCREEN_RESET;
      for (int a = REG_SET; a < REG_SET + 12'h040; a += 4) begin
        config_expect[12'(a)] = '0;
      end
      apply_config();
    endfunction

    function longint unsigned base_of(logic [11:0] low);
      return {config_expect[low + 12'h004][7:0], config_expect[low][31:8], 8'h00};
    endfunction

    function void apply_config();
      logic [11:0] base;
      model.set_screen(config_expect[REG_SCREEN][7:0], config_expect[REG_SCREEN][15:8]);
      for (int s = 0; s < 2; s++) begin
        base = REG_SET + 12'h020 * s;
        memory.sets[s].pool_base     = base_of(base + SET_POOL_BASE_LO);
        memory.sets[s].pool_blocks   = config_expect[base + SET_POOL_BLOCKS];
        memory.sets[s].list_end_base = base_of(base + SET_LIST_END_BASE_LO);
        memory.sets[s].prim_base     = base_of(base + SET_PRIM_BASE_LO);
        memory.sets[s].prim_batches  = config_expect[base + SET_PRIM_BATCHES];
      end
    endfunction

    task write_config(input logic [11:0] address, input logic [31:0] data);
      reg_write(address, data);
      config_expect[address] = data & config_mask(address);
      apply_config();
    endtask

    task set_screen(input int width, input int height);
      write_config(REG_SCREEN, {16'h0000, 8'(height), 8'(width)});
    endtask

    task program_set(input int set, input longint unsigned pool_base, input int pool_blocks,
                     input longint unsigned list_end_base, input longint unsigned prim_base,
                     input int prim_batches);
      logic [11:0] base;
      base = REG_SET + 12'h020 * set;
      write_config(base + SET_POOL_BASE_LO,     pool_base[31:0]);
      write_config(base + SET_POOL_BASE_HI,     {24'h0, pool_base[39:32]});
      write_config(base + SET_POOL_BLOCKS,      pool_blocks);
      write_config(base + SET_LIST_END_BASE_LO, list_end_base[31:0]);
      write_config(base + SET_LIST_END_BASE_HI, {24'h0, list_end_base[39:32]});
      write_config(base + SET_PRIM_BASE_LO,     prim_base[31:0]);
      write_config(base + SET_PRIM_BASE_HI,     {24'h0, prim_base[39:32]});
      write_config(base + SET_PRIM_BATCHES,     prim_batches);
    endtask

    task set_pool_blocks(input int set, input int blocks);
      write_config(REG_SET + 12'h020 * set + SET_POOL_BLOCKS, blocks);
    endtask

    task set_prim_batches(input int set, input int batches);
      write_config(REG_SET + 12'h020 * set + SET_PRIM_BATCHES, batches);
    endtask

    // Set 0's tables straddle 4 GB boundaries, so that the upper address bits
    // see a carry
    task program_defaults(input int width, input int height);
      set_screen(width, height);
      program_set(0, 40'h01_FFF8_0000, 4096, 40'h02_FFFF_E000, 40'h04_FFFE_0000, 1024);
      program_set(1, 40'hC3_5A12_3400, 4100, 40'hC3_7B00_0100, 40'hC3_9C00_4500, 700);
    endtask

    task check_config(input string what);
      logic [31:0] data;
      foreach (config_expect[address]) begin
        reg_read(address, data);
        if (data !== config_expect[address]) begin
          fail($sformatf("%s: configuration register 0x%03h reads 0x%08h, expected 0x%08h",
                         what, address, data, config_expect[address]));
        end
      end
    endtask

    // ========================================================================
    // Errors and counters
    // ========================================================================

    function longint unsigned error_source(int b);
      case (b)
        ERROR_UNWRITTEN_SLOT: return model.unwritten;
        ERROR_STRAY_BEAT:     return model.stray;
        ERROR_POOL_SMALL:     return scoreboard.small_pool_frames;
        ERROR_POOL_FULL:      return scoreboard.entries_dropped;
        ERROR_PRIM_FULL:      return scoreboard.ids_dropped;
        default:              return l2.errors_injected;
      endcase
    endfunction

    function logic [31:0] errors_expected();
      logic [31:0] bits;
      bits = '0;
      for (int b = 0; b < 6; b++) begin
        bits[b] = error_source(b) > error_marks[b];
      end
      return bits;
    endfunction

    task clear_errors(input logic [5:0] bits);
      reg_write(REG_ERROR_CLEAR, {26'h0, bits});
      for (int b = 0; b < 6; b++) begin
        if (bits[b]) begin
          error_marks[b] = error_source(b);
        end
      end
    endtask

    task check_counters(input string what);
      reg_expect(REG_PRIMITIVES,      model.primitives[31:0],       what);
      reg_expect(REG_STATE_PACKETS,   model.state_packets[31:0],    what);
      reg_expect(REG_BATCHES,         model.batches[31:0],          what);
      reg_expect(REG_FRAMES,          model.frames_ended,           what);
      reg_expect(REG_ENTRIES,         scoreboard.entries_stored[31:0], what);
      reg_expect(REG_ENTRIES_DROPPED, scoreboard.entries_dropped[31:0], what);
      reg_expect(REG_IDS_DROPPED,     scoreboard.ids_dropped[31:0],    what);
      reg_expect(REG_UNWRITTEN_SLOT,  model.unwritten[31:0],        what);
      reg_expect(REG_STRAY_BEATS,     model.stray[31:0],            what);
      reg_expect(REG_AXI_ERRORS,      l2.errors_injected,           what);
      reg_expect(REG_ERROR,           errors_expected(),            what);
    endtask

    // ========================================================================
    // Frame service
    // ========================================================================

    task release_set(input int set);
      memory.release_set(set);
      reg_write(REG_RELEASE, 32'(1 << set));
    endtask

    // Each frame is walked once its set is held, and released unless a test
    // keeps it
    task service_frames();
      logic [31:0] status;
      bin_frame    frame;
      int          set;
      int unsigned seen_epoch;
      forever begin
        repeat (150) @(posedge clk);
        if (!service_enable || model.finished.size() == 0) begin
          continue;
        end
        frame = model.finished[0];
        set   = frame.set_index();
        if (memory.held[set]) begin
          continue;
        end
        seen_epoch = epoch;
        reg_read(REG_STATUS, status);
        if (seen_epoch != epoch || model.finished.size() == 0 || model.finished[0] != frame) begin
          continue;
        end
        if (!status[2 + set]) begin
          continue;
        end
        scoreboard.check_frame(frame);
        memory.held[set] = 1'b1;
        void'(model.finished.pop_front());
        if (auto_release) begin
          release_set(set);
        end
      end
    endtask

    // ========================================================================
    // Waits
    // ========================================================================

    function void abandon(string message);
      fail(message);
      $display("BENCH FAIL: run %s abandoned", test_name);
      $finish;
    endfunction

    task wait_cycles(input int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task wait_sent();
      while (stream.beats.size() != 0 || presenting) begin
        @(posedge clk);
      end
    endtask

    task wait_checked();
      while (model.finished.size() != 0) begin
        @(posedge clk);
      end
    endtask

    task wait_status(input int bit_index, input bit value);
      logic [31:0] status;
      for (int poll = 0; ; poll++) begin
        reg_read(REG_STATUS, status);
        if (status[31:6] != '0) begin
          fail($sformatf("STATUS reads 0x%08h", status));
        end
        if (status[bit_index] == value) begin
          break;
        end
        if (poll == 2000) begin
          abandon($sformatf("STATUS bit %0d not %0d after %0d reads (last 0x%08h)", bit_index, value, poll, status));
        end
        wait_cycles(100);
      end
    endtask

    task wait_ready();
      wait_status(1, 1'b1);
    endtask

    // All beats sent, every frame walked, nothing in flight
    task wait_quiet();
      wait_sent();
      wait_checked();
      wait_status(0, 1'b1);
    endtask

    task check_status(input string what, input bit quiet);
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[1:0] != {1'b1, quiet} || status[3:2] != {memory.held[1], memory.held[0]} ||
          (status[5:4] & status[3:2]) != 2'b00) begin
        fail($sformatf("%s: STATUS reads 0x%08h with sets held %0d%0d", what, status,
                       memory.held[1], memory.held[0]));
      end
    endtask

    task end_checks(input string what);
      wait_quiet();
      check_counters(what);
      check_status(what, 1'b1);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task pulse_rst_n(input int cycles);
      @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b0;
      #(period_ns * cycles);
      rst_n = 1'b1;
    endtask

    task pulse_presetn(input int cycles);
      @(posedge pclk);
      #3.0;
      presetn = 1'b0;
      #(10.0 * cycles);
      presetn = 1'b1;
    endtask

    // Both domains from their reset values
    task power_on();
      rst_n   = 1'b0;
      presetn = 1'b0;
      config_defaults();
      #100.0;
      rst_n   = 1'b1;
      presetn = 1'b1;
      wait_ready();
    endtask

    task start(input int width, input int height);
      power_on();
      program_defaults(width, height);
      check_config("after programming");
      clear_errors(6'h3F);
    endtask

    `include "tb/bin_tb_tests.svh"

    task run(input string name);
      case (name)
        "workload":     test_workload();
        "scattered":    test_scattered();
        "large":        test_large();
        "slots":        test_slots();
        "batches":      test_batches();
        "frames":       test_frames();
        "backpressure": test_backpressure();
        "errors":       test_errors();
        "reset_clk":    test_reset_clk();
        "reset_apb":    test_reset_apb();
        "reset_both":   test_reset_both();
        "random":       test_random();
        default:        fail($sformatf("unknown run %s", name));
      endcase
    endtask

  endclass


  // ==========================================================================
  // Main
  // ==========================================================================

  bin_bench bench;

  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random    = new(seed);
    noise     = new(seed + 3);
    stream    = new(random);
    memory    = new();
    model     = new(64, 32);
    scoreboard   = new(memory);
    l2.memory = memory;
    l2.random = new(seed + 7);
    epoch          = 0;
    service_enable = 1'b1;
    auto_release   = 1'b1;
    cycle_limit    = 400000;
    startup_deadline = STARTUP_CYCLES + 3 + int'($ceil(430.0 / period_ns)) + 2;
    foreach (error_marks[b]) begin
      error_marks[b] = 0;
    end
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    bench = new();
    fork
      bench.service_frames();
    join_none
    bench.run(test_name);

    note($sformatf("%0d beats accepted, %0d lost to resets, %0d AXI writes, peak %0d outstanding, %0d cycles",
                   accepted_beats, lost_beats, memory.writes, l2.outstanding_peak, cycle));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (failures >= 30) begin
      $display("BENCH FAIL: run %s stopped after %0d failures", test_name, failures);
      $finish;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles; %0d beats accepted, %0d waiting, %0d frames to walk, sets held %0d%0d",
                     test_name, cycle, accepted_beats, stream.beats.size(), model.finished.size(),
                     memory.held[1], memory.held[0]));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
