// ============================================================================
// binner.sv  Tile binner top level
// ============================================================================

module binner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Geometry stream
  input  logic         geom_valid,
  output logic         geom_ready,
  input  logic [1:0]   geom_kind,
  input  logic [127:0] geom_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // AXI4 write port
  output logic         axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic         axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // Return bus
  input  logic [287:0] ret_in,
  output logic [287:0] ret_out,

  // Scan
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       rst_sync_n;
  logic       top_rst_n;
  logic [3:0] slice_rst_n;
  logic       preset_sync_n;
  logic       preset_n;

  bin_sync u_rst_sync (
    .clk (clk),
    .in  (rst_n),
    .out (rst_sync_n)
  );

  // One register for the top and one per slice, so that all leave reset
  // in the same cycle.
  always_ff @(posedge clk) begin
    top_rst_n   <= rst_sync_n;
    slice_rst_n <= {4{rst_sync_n}};
  end

  bin_sync u_preset_sync (
    .clk (pclk),
    .in  (presetn),
    .out (preset_sync_n)
  );

  always_ff @(posedge pclk) begin
    preset_n <= preset_sync_n;
  end

  // ==========================================================================
  // Input and broadcast
  // ==========================================================================

  logic                  beat_accept;
  logic                  beat_valid;
  logic [1:0]            beat_kind;
  logic [127:0]          beat_data;
  logic                  first_held;
  logic [127:0]          first_data;
  logic                  stray_beat;
  logic                  state_wait;
  logic                  state_write;
  logic                  state_pending;
  logic                  prim_state_ok;
  logic [255:0]          state_data;
  logic                  word_take;
  logic [3:0]            credit_return;
  logic                  room_one_word;
  logic                  room_two_words;

  logic [1:0]            bcast_valid;
  logic [1:0]            bcast_prim;
  logic [1:0]            bcast_close;
  logic [1:0][5:0]       bcast_index;
  logic [1:0][47:0]      bcast_box;
  logic [1:0]            bcast_state_ok;
  logic [1:0][255:0]     bcast_state;
  logic [3:0]            bcast_credit;

  logic                  prim_valid;
  logic [31:0]           prim_id;
  logic [5:0]            prim_index;
  logic                  prim_close;
  logic                  flush_valid;
  logic                  flush_close;
  logic                  id_room;
  logic                  frame_room;
  logic                  init_done;

  logic                  ev_primitive;
  logic                  ev_state_packet;
  logic                  ev_batch;
  logic                  ev_unwritten_slot;
  logic                  ev_stray_beat;
  logic                  front_idle;

  logic [7:0]            cfg_width;
  logic [7:0]            cfg_height;
  logic [1:0][31:0]      cfg_pool_base;
  logic [1:0][23:0]      cfg_pool_blocks;
  logic [1:0][31:0]      cfg_list_end_base;
  logic [1:0][31:0]      cfg_prim_base;
  logic [1:0][15:0]      cfg_prim_batches;
  logic                  cfg_loaded;
  logic [1:0]            release_set;

  bin_geom_in u_geom_in (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .geom_valid     (geom_valid),
    .geom_ready     (geom_ready),
    .geom_kind      (geom_kind),
    .geom_data      (geom_data),
    .id_room        (id_room),
    .frame_room     (frame_room),
    .init_done      (init_done),
    .cfg_loaded     (cfg_loaded),
    .state_wait     (state_wait),
    .room_one_word  (room_one_word),
    .room_two_words (room_two_words),
    .beat_accept    (beat_accept),
    .beat_valid     (beat_valid),
    .beat_kind      (beat_kind),
    .beat_data      (beat_data),
    .first_held     (first_held),
    .first_data     (first_data),
    .stray_beat     (stray_beat)
  );

  bin_state_table u_state_table (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_data     (beat_data),
    .first_held    (first_held),
    .first_data    (first_data),
    .word_take     (word_take),
    .credit_return (credit_return),
    .prim_state_ok (prim_state_ok),
    .state_data    (state_data),
    .state_wait    (state_wait),
    .state_write   (state_write),
    .state_pending (state_pending)
  );

  bin_broadcast u_broadcast (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .beat_accept       (beat_accept),
    .beat_valid        (beat_valid),
    .beat_kind         (beat_kind),
    .beat_data         (beat_data),
    .stray_beat        (stray_beat),
    .prim_state_ok     (prim_state_ok),
    .state_data        (state_data),
    .state_write       (state_write),
    .state_pending     (state_pending),
    .word_take         (word_take),
    .credit_return     (credit_return),
    .room_one_word     (room_one_word),
    .room_two_words    (room_two_words),
    .bcast_valid       (bcast_valid),
    .bcast_prim        (bcast_prim),
    .bcast_close       (bcast_close),
    .bcast_index       (bcast_index),
    .bcast_box         (bcast_box),
    .bcast_state_ok    (bcast_state_ok),
    .bcast_state       (bcast_state),
    .bcast_credit      (bcast_credit),
    .prim_valid        (prim_valid),
    .prim_id           (prim_id),
    .prim_index        (prim_index),
    .prim_close        (prim_close),
    .flush_valid       (flush_valid),
    .flush_close       (flush_close),
    .ev_primitive      (ev_primitive),
    .ev_state_packet   (ev_state_packet),
    .ev_batch          (ev_batch),
    .ev_unwritten_slot (ev_unwritten_slot),
    .ev_stray_beat     (ev_stray_beat),
    .front_idle        (front_idle)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [3:0]            drain_valid;
  logic [3:0]            drain_ready;
  logic [3:0]            drain_last;
  logic [3:0][8:0]       drain_tile;
  logic [3:0][63:0]      drain_mask;

  bin_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .bcast_valid    (bcast_valid[0]),
    .bcast_prim     (bcast_prim[0]),
    .bcast_close    (bcast_close[0]),
    .bcast_index    (bcast_index[0]),
    .bcast_box      (bcast_box[0]),
    .bcast_state_ok (bcast_state_ok[0]),
    .bcast_state    (bcast_state[0]),
    .bcast_credit   (bcast_credit[0]),
    .drain_valid    (drain_valid[0]),
    .drain_ready    (drain_ready[0]),
    .drain_last     (drain_last[0]),
    .drain_tile     (drain_tile[0]),
    .drain_mask     (drain_mask[0]),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_slice      (2'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  bin_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .bcast_valid    (bcast_valid[0]),
    .bcast_prim     (bcast_prim[0]),
    .bcast_close    (bcast_close[0]),
    .bcast_index    (bcast_index[0]),
    .bcast_box      (bcast_box[0]),
    .bcast_state_ok (bcast_state_ok[0]),
    .bcast_state    (bcast_state[0]),
    .bcast_credit   (bcast_credit[1]),
    .drain_valid    (drain_valid[1]),
    .drain_ready    (drain_ready[1]),
    .drain_last     (drain_last[1]),
    .drain_tile     (drain_tile[1]),
    .drain_mask     (drain_mask[1]),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_slice      (2'd1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  bin_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .bcast_valid    (bcast_valid[1]),
    .bcast_prim     (bcast_prim[1]),
    .bcast_close    (bcast_close[1]),
    .bcast_index    (bcast_index[1]),
    .bcast_box      (bcast_box[1]),
    .bcast_state_ok (bcast_state_ok[1]),
    .bcast_state    (bcast_state[1]),
    .bcast_credit   (bcast_credit[2]),
    .drain_valid    (drain_valid[2]),
    .drain_ready    (drain_ready[2]),
    .drain_last     (drain_last[2]),
    .drain_tile     (drain_tile[2]),
    .drain_mask     (drain_mask[2]),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_slice      (2'd2),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  bin_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .bcast_valid    (bcast_valid[1]),
    .bcast_prim     (bcast_prim[1]),
    .bcast_close    (bcast_close[1]),
    .bcast_index    (bcast_index[1]),
    .bcast_box      (bcast_box[1]),
    .bcast_state_ok (bcast_state_ok[1]),
    .bcast_state    (bcast_state[1]),
    .bcast_credit   (bcast_credit[3]),
    .drain_valid    (drain_valid[3]),
    .drain_ready    (drain_ready[3]),
    .drain_last     (drain_last[3]),
    .drain_tile     (drain_tile[3]),
    .drain_mask     (drain_mask[3]),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_slice      (2'd3),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

  assign scan_out[7:0] = 8'd0;

  // ==========================================================================
  // Drain, tail update and L2 writes
  // ==========================================================================

  logic                  entry_valid;
  logic                  entry_ready;
  logic [10:0]           entry_list;
  logic [15:0]           entry_batch;
  logic [63:0]           entry_mask;
  logic                  tail_empty;
  logic                  sweep_start;
  logic                  sweep_done;
  logic                  merge_idle;
  logic                  tail_idle;
  logic                  ids_idle;

  logic                  list_valid;
  logic                  list_take;
  logic                  list_frame_end;
  logic [39:4]           list_address;
  logic [91:0]           list_data;

  logic                  id_beat_valid;
  logic                  id_beat_take;
  logic                  id_beat_write;
  logic                  id_beat_frame_end;
  logic [39:4]           id_beat_address;
  logic [127:0]          id_beat_data;
  logic [15:0]           id_beat_strobe;

  logic                  ev_frame;
  logic                  ev_entry;
  logic                  ev_entry_dropped;
  logic                  ev_id_dropped;
  logic                  ev_axi_error;
  logic                  ev_pool_small;
  logic                  back_idle;
  logic [1:0]            set_held;
  logic [1:0]            set_filling;

  bin_drain_merge u_drain_merge (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .prim_valid  (prim_valid),
    .prim_close  (prim_close),
    .flush_valid (flush_valid),
    .flush_close (flush_close),
    .frame_room  (frame_room),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_last  (drain_last),
    .drain_tile  (drain_tile),
    .drain_mask  (drain_mask),
    .entry_valid (entry_valid),
    .entry_ready (entry_ready),
    .entry_list  (entry_list),
    .entry_batch (entry_batch),
    .entry_mask  (entry_mask),
    .tail_empty  (tail_empty),
    .sweep_start (sweep_start),
    .sweep_done  (sweep_done),
    .merge_idle  (merge_idle)
  );

  bin_tail_update u_tail_update (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .entry_valid       (entry_valid),
    .entry_ready       (entry_ready),
    .entry_list        (entry_list),
    .entry_batch       (entry_batch),
    .entry_mask        (entry_mask),
    .tail_empty        (tail_empty),
    .sweep_start       (sweep_start),
    .sweep_done        (sweep_done),
    .cfg_pool_base     (cfg_pool_base),
    .cfg_pool_blocks   (cfg_pool_blocks),
    .cfg_list_end_base (cfg_list_end_base),
    .list_valid        (list_valid),
    .list_take         (list_take),
    .list_frame_end    (list_frame_end),
    .list_address      (list_address),
    .list_data         (list_data),
    .ev_entry          (ev_entry),
    .ev_entry_dropped  (ev_entry_dropped),
    .init_done         (init_done),
    .tail_idle         (tail_idle)
  );

  bin_prim_ids u_prim_ids (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .prim_valid       (prim_valid),
    .prim_id          (prim_id),
    .flush_valid      (flush_valid),
    .id_room          (id_room),
    .cfg_prim_base    (cfg_prim_base),
    .cfg_prim_batches (cfg_prim_batches),
    .beat_valid       (id_beat_valid),
    .beat_take        (id_beat_take),
    .beat_write       (id_beat_write),
    .beat_frame_end   (id_beat_frame_end),
    .beat_address     (id_beat_address),
    .beat_data        (id_beat_data),
    .beat_strobe      (id_beat_strobe),
    .ev_id_dropped    (ev_id_dropped),
    .ids_idle         (ids_idle)
  );

  bin_axi_write u_axi_write (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .list_valid      (list_valid),
    .list_take       (list_take),
    .list_frame_end  (list_frame_end),
    .list_address    (list_address),
    .list_data       (list_data),
    .beat_valid      (id_beat_valid),
    .beat_take       (id_beat_take),
    .beat_write      (id_beat_write),
    .beat_frame_end  (id_beat_frame_end),
    .beat_address    (id_beat_address),
    .beat_data       (id_beat_data),
    .beat_strobe     (id_beat_strobe),
    .cfg_pool_blocks (cfg_pool_blocks),
    .release_set     (release_set),
    .set_held        (set_held),
    .set_filling     (set_filling),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .merge_idle      (merge_idle),
    .tail_idle       (tail_idle),
    .ids_idle        (ids_idle),
    .ev_frame        (ev_frame),
    .ev_axi_error    (ev_axi_error),
    .ev_pool_small   (ev_pool_small),
    .back_idle       (back_idle)
  );

  // ==========================================================================
  // Registers and clock crossing
  // ==========================================================================

  logic        cross_req;
  logic [1:0]  cross_op;
  logic [5:0]  cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;

  bin_apb_regs u_apb_regs (
    .pclk        (pclk),
    .preset_n    (preset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cross_req   (cross_req),
    .cross_op    (cross_op),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .cfg_loaded  (cfg_loaded)
  );

  bin_cdc u_cdc (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .cross_req         (cross_req),
    .cross_op          (cross_op),
    .cross_addr        (cross_addr),
    .cross_wdata       (cross_wdata),
    .cross_ack         (cross_ack),
    .cross_rdata       (cross_rdata),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_pool_base     (cfg_pool_base),
    .cfg_pool_blocks   (cfg_pool_blocks),
    .cfg_list_end_base (cfg_list_end_base),
    .cfg_prim_base     (cfg_prim_base),
    .cfg_prim_batches  (cfg_prim_batches),
    .cfg_loaded        (cfg_loaded),
    .release_set       (release_set),
    .ev_primitive      (ev_primitive),
    .ev_state_packet   (ev_state_packet),
    .ev_batch          (ev_batch),
    .ev_unwritten_slot (ev_unwritten_slot),
    .ev_stray_beat     (ev_stray_beat),
    .front_idle        (front_idle),
    .ev_frame          (ev_frame),
    .ev_entry          (ev_entry),
    .ev_entry_dropped  (ev_entry_dropped),
    .ev_id_dropped     (ev_id_dropped),
    .ev_axi_error      (ev_axi_error),
    .ev_pool_small     (ev_pool_small),
    .back_idle         (back_idle),
    .set_held          (set_held),
    .set_filling       (set_filling),
    .init_done         (init_done)
  );

  // ==========================================================================
  // Return bus
  // ==========================================================================

  bin_return_pipe u_return_pipe (
    .clk     (clk),
    .ret_in  (ret_in),
    .ret_out (ret_out)
  );

endmodule
