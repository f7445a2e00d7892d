// ============================================================================
// cell_tb.sv  Scan flop or clock gate model against its Liberty
// ============================================================================

`timescale 1ns/1ps

module cell_tb;

  logic [3:0] vectors [64];
  logic       clk = 1'b0;
  logic       a = 1'b0;
  logic       b = 1'b0;
  logic       c = 1'b0;
  wire        out;
  int         count;
  int         errors = 0;

`ifdef CELL_FLOP
  `CELL dut (.QN(out), .D(a), .SE(b), .SI(c), .CLK(clk));
`else
  `CELL dut (.GCLK(out), .ENA(a), .SE(b), .CLK(clk));
`endif

  initial begin
    if (!$value$plusargs("count=%d", count) || count > 64) begin
      $display("cell_tb: ERROR +count is needed");
      $finish;
    end
    $readmemb(get_vectors(), vectors, 0, count - 1);

    for (int index = 0; index < count; index++) begin
`ifdef CELL_FLOP
      // D SE SI, then QN after one rising edge
      {a, b, c} = vectors[index][3:1];
      #1 clk = 1'b1;
      #1 clk = 1'b0;
`else
      // CLK ENA SE, then GCLK once settled
      {clk, a, b} = vectors[index][3:1];
      #1;
`endif
      if (out !== vectors[index][0]) begin
        $display("cell_tb: vector %0d inputs %b: output %b, Liberty %b",
                 index, vectors[index][3:1], out, vectors[index][0]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("cell_tb: PASS %0d", count);
    end else begin
      $display("cell_tb: FAIL %0d of %0d", errors, count);
    end
    $finish;
  end

  function automatic string get_vectors();
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("cell_tb: ERROR +vectors is needed");
      $finish;
    end
    return path;
  endfunction

endmodule
