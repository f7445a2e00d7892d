// ============================================================================
// bin_sync.sv  Two-stage synchronizer
// ============================================================================

module bin_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  // No reset on either stage, so that a domain leaving reset sees the
  // other side's true level within two of its own cycles.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= in;
    stage2 <= stage1;
  end

  assign out = stage2;

endmodule
