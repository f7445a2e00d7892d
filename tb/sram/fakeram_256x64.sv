// ============================================================================
// fakeram_256x64.sv  Simulation model of the 256x64 SRAM macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // Plain write, unlike the kit's model, which ORs the new word into the
  // old. The output is unknown after a cycle without an access, as in the
  // kit's model of the 256x64, so that the bench fails a design that uses a
  // word that the macro does not hold.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // ==========================================================================
  // Bench checks of the mask update (Specification, section 4.4)
  // ==========================================================================

  // From a random start the design drives the port at random until the reset
  // has reached it, so the checks start once the port has been idle for 16
  // cycles, which the bench's first reset gives it.
  logic [4:0] idle_cycles = 5'd0;
  logic       checks_on   = 1'b0;

  always @(posedge clk) begin
    if (!checks_on) begin
      idle_cycles <= ce_in ? 5'd0 : idle_cycles + 5'd1;
      checks_on   <= !ce_in && idle_cycles == 5'd15;
    end
  end

  // A port that is never idle for 16 cycles would leave the checks off
  // without a word, so a run in which they never started fails.
  final begin
    if (!checks_on) begin
      $error("%m: the mask update checks never started: the port was never idle for 16 cycles");
    end
  end

  // A write is either a tile's first touch in its batch, which writes a
  // single bit, or an update, which keeps every bit that the word holds and
  // adds its own. This fails a write that drops a bit of the word without
  // being a single bit.
  always @(posedge clk) begin
    if (checks_on && ce_in && we_in && (mem[addr_in] & ~wd_in) != 64'd0 && !$onehot(wd_in)) begin
      $error("%m: write of %0d bits to word %0d drops bits that it holds", $countones(wd_in), addr_in);
    end
  end

  // An engine keeps the word that it wrote last, so it reads a mask for an
  // update only when the mask is another tile's. An update's read is a read
  // whose address the port writes in the next cycle; the drain's reads are
  // never followed by a write, since the drained buffer is not the filled
  // one. This fails an update's read of the word that this port wrote last,
  // unless the port has read that word since (the drain of its batch).
  logic       wrote_valid = 1'b0;
  logic [7:0] wrote_addr  = 8'd0;
  logic       wrote_read  = 1'b0;
  logic       read_last   = 1'b0;
  logic       read_stale  = 1'b0;
  logic [7:0] read_addr   = 8'd0;

  always @(posedge clk) begin
    if (ce_in && we_in && read_last && read_stale && addr_in == read_addr) begin
      $error("%m: update read of word %0d, which this port wrote last", addr_in);
    end
    read_last  <= checks_on && ce_in && !we_in;
    read_addr  <= addr_in;
    read_stale <= wrote_valid && !wrote_read && addr_in == wrote_addr;
    if (checks_on && ce_in && we_in) begin
      wrote_valid <= 1'b1;
      wrote_addr  <= addr_in;
      wrote_read  <= 1'b0;
    end else if (ce_in && addr_in == wrote_addr) begin
      wrote_read  <= 1'b1;
    end
  end

endmodule
