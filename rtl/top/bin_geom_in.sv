// ============================================================================
// bin_geom_in.sv  Geometry port register and beat decode
// ============================================================================

module bin_geom_in (
  input  logic         clk,
  input  logic         rst_n,

  // Geometry port
  input  logic         geom_valid,
  output logic         geom_ready,
  input  logic [1:0]   geom_kind,
  input  logic [127:0] geom_data,

  // Acceptance conditions
  input  logic         id_room,
  input  logic         frame_room,
  input  logic         init_done,
  input  logic         cfg_loaded,
  input  logic         state_wait,
  input  logic         room_one_word,
  input  logic         room_two_words,

  // Held beat
  output logic         beat_accept,
  output logic         beat_valid,
  output logic [1:0]   beat_kind,
  output logic [127:0] beat_data,
  output logic         first_held,
  output logic [127:0] first_data,
  output logic         stray_beat
);

  localparam logic [1:0] KIND_PRIMITIVE = 2'd0;
  localparam logic [1:0] KIND_FIRST     = 2'd1;
  localparam logic [1:0] KIND_SECOND    = 2'd2;

  // ==========================================================================
  // Beat register
  // ==========================================================================

  assign beat_accept = geom_valid & geom_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_kind  <= KIND_PRIMITIVE;
    end else begin
      beat_valid <= beat_accept;
      beat_kind  <= geom_kind;
    end
  end

  // The payload loads on geom_ready rather than on the transfer, which keeps
  // the late geom_valid off 128 enables. While geom_ready is 0 it holds, so a
  // second beat waiting for its slot keeps its data here.
  always_ff @(posedge clk) begin
    if (geom_ready) begin
      beat_data <= geom_data;
    end
  end

  // ==========================================================================
  // First state beat
  // ==========================================================================

  logic held_first;
  logic held_second;

  assign held_first  = beat_valid & (beat_kind == KIND_FIRST);
  assign held_second = beat_valid & (beat_kind == KIND_SECOND);
  assign stray_beat  = (held_first & first_held) | (held_second & ~first_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_held <= 1'b0;
    end else if (held_first) begin
      first_held <= 1'b1;
    end else if (held_second) begin
      first_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (held_first) begin
      first_data <= beat_data;
    end
  end

  // ==========================================================================
  // Ready register
  // ==========================================================================

  logic ready_base;
  logic accept_word;
  logic accept_second;
  logic ready_next;

  assign ready_base = init_done & cfg_loaded & id_room & frame_room & ~state_wait;

  // Pin terms
  // A transfer in this cycle may still take a credit, so it needs room for two
  // words; flushes count as words even when the batch turns out to be empty.
  assign accept_word   = beat_accept & (geom_kind[1] ~^ geom_kind[0]);
  assign accept_second = beat_accept & geom_kind[1] & ~geom_kind[0];
  assign ready_next    = ready_base & ~accept_second & (accept_word ? room_two_words : room_one_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geom_ready <= 1'b0;
    end else begin
      geom_ready <= ready_next;
    end
  end

endmodule
