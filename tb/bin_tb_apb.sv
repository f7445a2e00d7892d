// ============================================================================
// bin_tb_apb.sv  APB master on pclk
// ============================================================================

`ifndef BIN_TB_APB_SV
`define BIN_TB_APB_SV

module bin_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import bin_tb_pkg::*;

  localparam int  TIMEOUT_CYCLES = 20000;
  localparam real SKEW           = 2.0;

  bit          busy;
  int unsigned wait_states;
  int unsigned completed;
  int unsigned since_reset;
  int unsigned low_cycles;
  int unsigned setups;

  initial begin
    busy        = 1'b0;
    wait_states = 0;
    completed   = 0;
    since_reset = 0;
    low_cycles  = 0;
    setups      = 0;
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    paddr       = '0;
    pwdata      = '0;
  end

  // Pin drivers
  // The transfer task only sets these; a static process moves them to the
  // pins at the falling edge, half a cycle from the slave's edge. The
  // simulator re-evaluates logic behind a pin only for writes it can see
  // from a static process, and a task called from a class is not one.
  logic        drive_psel;
  logic        drive_penable;
  logic        drive_pwrite;
  logic [11:0] drive_paddr;
  logic [31:0] drive_pwdata;

  initial begin
    drive_psel    = 1'b0;
    drive_penable = 1'b0;
    drive_pwrite  = 1'b0;
    drive_paddr   = '0;
    drive_pwdata  = '0;
  end

  always @(negedge pclk) begin
    psel    <= drive_psel & presetn;
    penable <= drive_penable & presetn;
    pwrite  <= drive_pwrite;
    paddr   <= drive_paddr;
    pwdata  <= drive_pwdata;
  end

  // Transfers completed since presetn rose, and pready while reset acts
  always @(posedge pclk) begin
    if (!presetn) begin
      since_reset = 0;
      low_cycles  = low_cycles + 1;
      if (low_cycles >= 5 && pready) begin
        fail("apb_pready is 1 while presetn acts");
      end
    end else begin
      low_cycles = 0;
    end
  end

  // One transfer; aborted when presetn falls before it completes
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit aborted);
    int unsigned waits;

    rdata   = '0;
    error   = 1'b0;
    aborted = 1'b0;
    while (busy) begin
      @(posedge pclk);
    end
    busy = 1'b1;
    while (!presetn) begin
      @(posedge pclk);
    end

    // Setup phase
    @(posedge pclk);
    drive_psel    = 1'b1;
    drive_penable = 1'b0;
    drive_pwrite  = write;
    drive_paddr   = address;
    drive_pwdata  = wdata;
    setups++;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin

      // Access phase
      drive_penable = 1'b1;
      waits = 0;
      forever begin
        @(negedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready) begin
          rdata = prdata;
          error = pslverr;
          @(posedge pclk);
          break;
        end
        waits++;
        if (waits > TIMEOUT_CYCLES) begin
          fail($sformatf("APB transfer to 0x%03h never completed", address));
          aborted = 1'b1;
          break;
        end
      end
      wait_states = waits;
    end

    drive_psel    = 1'b0;
    drive_penable = 1'b0;
    if (!aborted) begin
      completed++;
      since_reset++;
    end
    busy = 1'b0;
  endtask

endmodule

`endif
