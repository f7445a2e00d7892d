// ============================================================================
// scan_tb.sv  Scan shift testbench of either level
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int  DEPTH  = 16384;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [DEPTH];

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Functional inputs are held idle and the resets inactive. Both clocks
  // run at the shift period, in phase, since no chain crosses between them.
`ifdef SCAN_TOP
  binner dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .geom_valid  (1'b0),
    .geom_ready  (),
    .geom_kind   (2'd0),
    .geom_data   (128'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .axi_awid    (),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_awcache (),
    .axi_awprot  (),
    .axi_awvalid (),
    .axi_awready (1'b0),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (),
    .axi_wvalid  (),
    .axi_wready  (1'b0),
    .axi_bid     (1'b0),
    .axi_bresp   (2'd0),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .ret_in      (288'd0),
    .ret_out     (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  bin_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .bcast_valid    (1'b0),
    .bcast_prim     (1'b0),
    .bcast_close    (1'b0),
    .bcast_index    (6'd0),
    .bcast_box      (48'd0),
    .bcast_state_ok (1'b0),
    .bcast_state    (256'd0),
    .bcast_credit   (),
    .drain_valid    (),
    .drain_ready    (1'b0),
    .drain_last     (),
    .drain_tile     (),
    .drain_mask     (),
    .cfg_width      (8'd0),
    .cfg_height     (8'd0),
    .cfg_slice      (2'd0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Rising edges fall at 5 ns past each 10 ns. Stimulus bit c is applied at
  // 10c ns and the response line c is sampled at 10c+4 ns, after c edges, so
  // a chain of N flops returns bit c on line c+N.
  initial begin
    int    cycles;
    int    file;
    string stimulus_file;
    string response_file;

    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > DEPTH ||
        !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file)) begin
      $display("scan_tb: ERROR +cycles, +stimulus and +response are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    file = $fopen(response_file, "w");
    if (file == 0) begin
      $display("scan_tb: ERROR cannot write %s", response_file);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 2 - 1.0);
      $fdisplay(file, "%b", scan_out);
      #(PERIOD / 2 + 1.0);
    end
    $fclose(file);
    $display("scan_tb: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
