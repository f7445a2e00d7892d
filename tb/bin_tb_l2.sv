// ============================================================================
// bin_tb_l2.sv  AXI4 write slave over the sparse L2 memory
// ============================================================================

`ifndef BIN_TB_L2_SV
`define BIN_TB_L2_SV

module bin_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic         bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  import bin_model_pkg::*;
  import bin_tb_pkg::*;

  localparam int MAX_OUTSTANDING = 32;

  typedef struct {
    longint unsigned due;
    logic [1:0]      resp;
  } response_t;

  // ==========================================================================
  // Controls
  // ==========================================================================

  bin_l2_memory memory;
  bin_random    random;
  real          skew;
  int           aw_ready_percent;
  int           w_ready_percent;
  bit           stall;
  int           response_delay_min;
  int           response_delay_max;
  int           error_period;
  int unsigned  errors_injected;
  bit           record_entries;
  longint unsigned entry_cycles[$];
  int unsigned  entry_lists[$];
  int unsigned  outstanding_peak;

  // ==========================================================================
  // State
  // ==========================================================================

  longint unsigned cycle;
  response_t       responses[$];
  int unsigned     outstanding;
  bit              in_write;
  bit              address_done;
  bit              data_done;
  longint unsigned write_address;
  logic [127:0]    write_data;
  logic [15:0]     write_strobe;
  logic            last_awvalid;
  logic            last_awready;
  logic [39:0]     last_awaddr;
  logic            last_wvalid;
  logic            last_wready;
  logic [127:0]    last_wdata;
  logic [15:0]     last_wstrb;
  int unsigned     accepted;

  initial begin
    aw_ready_percent   = 100;
    w_ready_percent    = 100;
    stall              = 1'b0;
    response_delay_min = 0;
    response_delay_max = 0;
    error_period       = 0;
    errors_injected    = 0;
    record_entries     = 1'b0;
    outstanding_peak   = 0;
    cycle              = 0;
    outstanding        = 0;
    accepted           = 0;
    in_write           = 1'b0;
    address_done       = 1'b0;
    data_done          = 1'b0;
    last_awvalid       = 1'b0;
    last_awready       = 1'b0;
    last_wvalid        = 1'b0;
    last_wready        = 1'b0;
    last_awaddr        = '0;
    last_wdata         = '0;
    last_wstrb         = '0;
    awready            = 1'b0;
    wready             = 1'b0;
    bvalid             = 1'b0;
    bresp              = 2'b00;
    bid                = 1'b0;
  end

  // The L2 shares rst_n as its AXI reset
  always @(negedge rst_n) begin
    awready <= 1'b0;
    wready  <= 1'b0;
    bvalid  <= 1'b0;
  end

  function automatic void reset_port();
    responses.delete();
    outstanding  = 0;
    in_write     = 1'b0;
    address_done = 1'b0;
    data_done    = 1'b0;
    last_awvalid = 1'b0;
    last_wvalid  = 1'b0;
  endfunction

  // ==========================================================================
  // Channel checks and handshakes
  // ==========================================================================

  function automatic void check_channels();

    // Held payloads
    if (last_awvalid && !last_awready && (!awvalid || awaddr != last_awaddr)) begin
      fail("AXI write address withdrawn or changed before awready");
    end
    if (last_wvalid && !last_wready && (!wvalid || wdata != last_wdata || wstrb != last_wstrb)) begin
      fail("AXI write data withdrawn or changed before wready");
    end

    // Fixed fields
    if (awvalid && (awlen != 8'd0 || awsize != 3'd4 || awburst != 2'd1 || awcache != 4'b0011 ||
                    awprot != 3'd0 || awid != 1'b0 || awaddr[3:0] != 4'h0)) begin
      fail($sformatf("AXI write address 0x%010h with len %0d size %0d burst %0d cache %0d prot %0d id %0d",
                     awaddr, awlen, awsize, awburst, awcache, awprot, awid));
    end
    if (wvalid && !wlast) begin
      fail("AXI write data without wlast");
    end
  endfunction

  // Pool writes other than a block's link slot
  function automatic bit is_entry(longint unsigned address);
    int set;
    if (memory.region(address, set) != REGION_POOL) begin
      return 1'b0;
    end
    return (address - memory.sets[set].pool_base) % 256 != 240;
  endfunction

  function automatic void commit();
    response_t response;
    memory.write(write_address, write_data, write_strobe);
    if (record_entries && is_entry(write_address)) begin
      entry_cycles.push_back(cycle);
      entry_lists.push_back(int'(write_data[90:80]));
    end
    accepted++;
    response.due  = cycle + longint'(random.range(response_delay_min, response_delay_max));
    response.resp = 2'b00;
    if (error_period != 0 && accepted % error_period == 0) begin
      response.resp = (accepted / error_period) % 2 == 1 ? 2'b10 : 2'b11;
      errors_injected++;
    end
    responses.push_back(response);
    outstanding++;
    if (outstanding > outstanding_peak) begin
      outstanding_peak = outstanding;
    end
    if (outstanding > MAX_OUTSTANDING) begin
      fail($sformatf("%0d AXI writes outstanding", outstanding));
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      reset_port();
      awready <= #(skew) 1'b0;
      wready  <= #(skew) 1'b0;
      bvalid  <= #(skew) 1'b0;
    end else begin
      check_channels();

      // One write at a time, address and data offered together
      if (in_write) begin
        if (address_done && awvalid) begin
          fail("AXI write address offered before the previous write's data was accepted");
        end
        if (data_done && wvalid) begin
          fail("AXI write data offered before the previous write's address was accepted");
        end
        if (!address_done && awvalid && awready) begin
          address_done = 1'b1;
        end
        if (!data_done && wvalid && wready) begin
          data_done = 1'b1;
        end
      end else if (awvalid || wvalid) begin
        if (!(awvalid && wvalid)) begin
          fail("AXI write address and data not offered together");
        end
        in_write      = 1'b1;
        write_address = longint'(awaddr);
        write_data    = wdata;
        write_strobe  = wstrb;
        address_done  = awvalid && awready;
        data_done     = wvalid && wready;
      end
      if (in_write && address_done && data_done) begin
        in_write = 1'b0;
        commit();
      end

      // Write responses in order
      if (bvalid && bready) begin
        void'(responses.pop_front());
        outstanding--;
      end
      if (responses.size() != 0 && responses[0].due <= cycle && !(bvalid && !bready)) begin
        bvalid <= #(skew) 1'b1;
        bresp  <= #(skew) responses[0].resp;
      end else if (!(bvalid && !bready)) begin
        bvalid <= #(skew) 1'b0;
      end

      // Back-pressure
      awready <= #(skew) !stall && random.chance(aw_ready_percent);
      wready  <= #(skew) !stall && random.chance(w_ready_percent);

      last_awvalid = awvalid;
      last_awready = awready;
      last_awaddr  = awaddr;
      last_wvalid  = wvalid;
      last_wready  = wready;
      last_wdata   = wdata;
      last_wstrb   = wstrb;
    end
  end

endmodule

`endif
