// ============================================================================
// bin_return_pipe.sv  Three register banks of the return bus
// ============================================================================

module bin_return_pipe (
  input  logic         clk,
  input  logic [287:0] ret_in,
  output logic [287:0] ret_out
);

  logic [287:0] bank_west;
  logic [287:0] bank_centre;
  logic [287:0] bank_east;

  // West edge
  always_ff @(posedge clk) begin
    bank_west <= ret_in;
  end

  // Centre column
  always_ff @(posedge clk) begin
    bank_centre <= bank_west;
  end

  // East edge
  always_ff @(posedge clk) begin
    bank_east <= bank_centre;
  end

  assign ret_out = bank_east;

endmodule
