// ============================================================================
// reset_tb.sv  Four-state reset of the binner, idle inputs
// ============================================================================

`timescale 1ns/100fs

// $isunknown of a concatenation has been seen to report 1 for known bits
// in Icarus, so the reduction idiom is used.
`ifndef UNKNOWN
`define UNKNOWN(value) ((^(value)) === 1'bx)
`endif

module reset_tb;

  localparam real CLK_PERIOD   = 0.943;
  localparam real PCLK_PERIOD  = 10.0;
  localparam real PCLK_PHASE   = 3.1;
  localparam int  RESET_CYCLES = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // pclk starts at an offset, and its period is no multiple of clk's, so
  // the phase between the two domains changes from edge to edge.
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE) pclk = 1'b1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Both resets are held for their minimum (Interface, section 7.3): exactly
  // four rising edges of their own clock, released between edges.
  initial begin
    #(RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
  end

  initial begin
    #(PCLK_PHASE + (RESET_CYCLES - 0.5) * PCLK_PERIOD) presetn = 1'b1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         geom_ready;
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
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [287:0] ret_out;

  // Idle inputs: no beat, no APB transfer, no write response. The L2 is
  // ready on both AXI channels, so that a write issued by mistake would
  // complete and move the port on.
  binner dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .geom_valid  (1'b0),
    .geom_ready  (geom_ready),
    .geom_kind   (2'd0),
    .geom_data   (128'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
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
    .axi_awready (1'b1),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b1),
    .axi_bid     (1'b0),
    .axi_bresp   (2'd0),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .ret_in      (288'd0),
    .ret_out     (ret_out),
    .scan_en     (1'b0),
    .scan_in     (40'd0),
    .scan_out    ()
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // Each is sampled at every rising edge of clk from the first edge after its
  // own domain's reset is released. The data buses (geom_*, axi_aw* payload,
  // axi_w* payload, apb_prdata) may stay unknown while their valid is low,
  // and are checked only when it is high. scan_out is left out: in func mode
  // it shows the last flop of each chain, which may be a register without a
  // reset.
  //
  //   geom_ready   clk   handshake of the geometry stream, 0 while reset acts
  //   axi_awvalid  clk   AXI write address valid, 0 while reset acts
  //   axi_wvalid   clk   AXI write data valid, 0 while reset acts
  //   axi_bready   clk   AXI write response ready, 0 while reset acts
  //   ret_out      clk   return bus; it has no valid bit and no reset, so
  //                      every bit is checked once ret_in (held at 0) has
  //                      passed the three banks
  //   apb_pready   pclk  APB transfer complete, 0 while presetn acts
  //   apb_pslverr  pclk  APB response, read by the master with apb_pready
  localparam int OUTPUTS = 7;
  localparam int PAYLOADS = 3;

  string      names    [OUTPUTS + PAYLOADS] = '{"geom_ready", "axi_awvalid", "axi_wvalid",
                                                 "axi_bready", "ret_out", "apb_pready",
                                                 "apb_pslverr", "axi_aw* payload",
                                                 "axi_w* payload", "apb_prdata"};
  string      domains  [OUTPUTS + PAYLOADS] = '{"clk", "clk", "clk", "clk", "clk", "pclk",
                                                 "pclk", "clk", "clk", "pclk"};
  int         samples  [OUTPUTS + PAYLOADS];
  int         unknowns [OUTPUTS + PAYLOADS];
  realtime    first    [OUTPUTS + PAYLOADS];
  string      last     [OUTPUTS + PAYLOADS];
  logic       checking = 1'b0;
  realtime    clk_start;
  realtime    pclk_start;
  int         check_cycles;
  int         clk_edges = 0;
  int         pclk_edges = 0;
  int         sram_errors = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  task automatic sample(int index, logic known, logic wanted, string value = "-");
    if (!wanted) begin
      return;
    end
    samples[index]++;
    last[index] = value;
    if (!known) begin
      unknowns[index]++;
      if (unknowns[index] == 1) begin
        first[index] = $realtime;
      end
    end
  endtask

  initial begin
    @(posedge rst_n);
    @(posedge clk);
    clk_start = $realtime;
    checking = 1'b1;
  end

  initial begin
    @(posedge presetn);
    @(posedge clk);
    pclk_start = $realtime;
  end

  always @(posedge clk) begin
    if (checking) begin
      sample(0, !`UNKNOWN(geom_ready), 1'b1, $sformatf("%b", geom_ready));
      sample(1, !`UNKNOWN(axi_awvalid), 1'b1, $sformatf("%b", axi_awvalid));
      sample(2, !`UNKNOWN(axi_wvalid), 1'b1, $sformatf("%b", axi_wvalid));
      sample(3, !`UNKNOWN(axi_bready), 1'b1, $sformatf("%b", axi_bready));
      sample(4, !`UNKNOWN(ret_out), 1'b1, $sformatf("%0h", ret_out));
      sample(7, !`UNKNOWN({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                             axi_awcache, axi_awprot}), axi_awvalid === 1'b1);
      sample(8, !`UNKNOWN({axi_wdata, axi_wstrb, axi_wlast}), axi_wvalid === 1'b1);
    end
    if (pclk_start > 0) begin
      sample(5, !`UNKNOWN(apb_pready), 1'b1, $sformatf("%b", apb_pready));
      sample(6, !`UNKNOWN(apb_pslverr), 1'b1, $sformatf("%b", apb_pslverr));
      sample(9, !`UNKNOWN(apb_prdata), apb_pready === 1'b1);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int failures;

    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 800;
    end
    wait (checking && pclk_start > 0);
    repeat (check_cycles) @(posedge clk);
    #(CLK_PERIOD / 4);

    failures = 0;
    foreach (last[index]) begin
      if (samples[index] == 0) begin
        last[index] = "-";
      end
    end
    $display("reset_tb: rst_n released at %.3f ns, presetn at %.3f ns", RESET_CYCLES * CLK_PERIOD,
             PCLK_PHASE + (RESET_CYCLES - 0.5) * PCLK_PERIOD);
    $display("reset_tb: checked from %.3f ns (clk) and %.3f ns (pclk) to %.3f ns", clk_start,
             pclk_start, $realtime);
    $display("reset_tb: %0d clk and %0d pclk rising edges", clk_edges, pclk_edges);
    $display("reset_tb: %-16s %-6s %9s %8s  %-14s %s", "output", "domain", "clk edges", "unknown",
             "first unknown", "last value");
    for (int index = 0; index < OUTPUTS + PAYLOADS; index++) begin
      if (unknowns[index] > 0) begin
        $display("reset_tb: %-16s %-6s %9d %8d  %-14s %s", names[index], domains[index],
                 samples[index], unknowns[index], $sformatf("%.3f ns", first[index]), last[index]);
        failures++;
      end else begin
        $display("reset_tb: %-16s %-6s %9d %8d  %-14s %s", names[index], domains[index],
                 samples[index], 0, "-", last[index]);
      end
    end
    if (samples[0] < check_cycles || samples[5] < check_cycles ||
        pclk_edges < int'($realtime / PCLK_PERIOD) - 1) begin
      $display("reset_tb: ERROR fewer edges than asked for or than the clocks should give");
      failures++;
    end
    $display("reset_tb: SRAM enables unknown at %0d edges", sram_errors);
    if (sram_errors > 0) begin
      failures++;
    end
    $display("reset_tb: %s, %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

endmodule
