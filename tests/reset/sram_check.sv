// ============================================================================
// sram_check.sv  SRAM models with delayed output and enable check
// ============================================================================

`timescale 1ns/1ps

// $isunknown of a concatenation has been seen to report 1 for known bits
// in Icarus, so the reduction idiom is used.
`ifndef UNKNOWN
`define UNKNOWN(value) ((^(value)) === 1'bx)
`endif

// The project's models are compiled under a _model suffix. Read data leaves
// a little after the edge, like a flop's, so that a zero-delay clock tree
// cannot race it. The model takes an unknown enable as 0, so an unknown
// enable or address is counted here instead of hidden.
module sram_check #(
  parameter int ADDRESS = 8
) (
  input logic               clk,
  input logic               ce_in,
  input logic               we_in,
  input logic [ADDRESS-1:0] addr_in
);

  always @(posedge clk) begin
    if (reset_tb.checking &&
        (`UNKNOWN({ce_in, we_in}) || (ce_in === 1'b1 && `UNKNOWN(addr_in)))) begin
      reset_tb.sram_errors++;
      if (reset_tb.sram_errors <= 10) begin
        $display("reset_tb: SRAM %m: ce_in %b we_in %b addr_in %b at %.3f ns",
                 ce_in, we_in, addr_in, $realtime);
      end
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  wire [63:0] model_out;

  fakeram_256x64_model u_model (.rd_out(model_out), .addr_in(addr_in), .we_in(we_in),
                                .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  sram_check #(.ADDRESS(8)) u_check (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
  assign #0.02 rd_out = model_out;

endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  wire [255:0] model_out;

  fakeram7_64x256_model u_model (.rd_out(model_out), .addr_in(addr_in), .we_in(we_in),
                                 .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  sram_check #(.ADDRESS(6)) u_check (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
  assign #0.02 rd_out = model_out;

endmodule

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  wire [38:0] model_out;

  fakeram7_2048x39_model u_model (.rd_out(model_out), .addr_in(addr_in), .we_in(we_in),
                                  .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  sram_check #(.ADDRESS(11)) u_check (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
  assign #0.02 rd_out = model_out;

endmodule
