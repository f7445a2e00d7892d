// ============================================================================
// fakeram7_2048x39.sv  Simulation model of the 2048x39 SRAM
// ============================================================================

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [2048];

  // Plain write, unlike the kit's model, which ORs the new word into the
  // old. The output is unknown after a cycle without an access, as in the
  // kit's model of the 256x64, so that the bench fails a design that uses a
  // word that the macro does not hold.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
