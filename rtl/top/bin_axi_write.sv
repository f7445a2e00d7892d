// ============================================================================
// bin_axi_write.sv  AXI4 write issue, responses and L2 sets
// ============================================================================

module bin_axi_write (
  input  logic             clk,
  input  logic             rst_n,

  // List writes
  input  logic             list_valid,
  output logic             list_take,
  input  logic             list_frame_end,
  input  logic [39:4]      list_address,
  input  logic [91:0]      list_data,

  // Primitive-table beats
  input  logic             beat_valid,
  output logic             beat_take,
  input  logic             beat_write,
  input  logic             beat_frame_end,
  input  logic [39:4]      beat_address,
  input  logic [127:0]     beat_data,
  input  logic [15:0]      beat_strobe,

  // Sets
  input  logic [1:0][23:0] cfg_pool_blocks,
  input  logic [1:0]       release_set,
  output logic [1:0]       set_held,
  output logic [1:0]       set_filling,

  // AXI4 write port
  output logic             axi_awid,
  output logic [39:0]      axi_awaddr,
  output logic [7:0]       axi_awlen,
  output logic [2:0]       axi_awsize,
  output logic [1:0]       axi_awburst,
  output logic [3:0]       axi_awcache,
  output logic [2:0]       axi_awprot,
  output logic             axi_awvalid,
  input  logic             axi_awready,
  output logic [127:0]     axi_wdata,
  output logic [15:0]      axi_wstrb,
  output logic             axi_wlast,
  output logic             axi_wvalid,
  input  logic             axi_wready,
  input  logic             axi_bid,
  input  logic [1:0]       axi_bresp,
  input  logic             axi_bvalid,
  output logic             axi_bready,

  // Events and status
  input  logic             merge_idle,
  input  logic             tail_idle,
  input  logic             ids_idle,
  output logic             ev_frame,
  output logic             ev_axi_error,
  output logic             ev_pool_small,
  output logic             back_idle
);

  // ==========================================================================
  // Set state
  // ==========================================================================

  logic [1:0][3:0] set_frame;
  logic [3:0]      list_frame;
  logic [3:0]      prim_frame;
  logic [3:0]      done_frames;
  logic            list_set;
  logic            prim_set;
  logic            list_grant;
  logic            prim_grant;
  logic            list_claim;
  logic            prim_claim;
  logic [1:0]      claim;
  logic [1:0]      done;
  logic [3:0]      prim_ahead;

  assign list_set   = list_frame[0];
  assign prim_set   = prim_frame[0];
  assign prim_ahead = prim_frame - done_frames;

  assign list_grant = set_filling[list_set] & (set_frame[list_set] == list_frame);
  assign prim_grant = set_filling[prim_set] & (set_frame[prim_set] == prim_frame);

  // A frame takes its set at its first write, once the set is free and the
  // frame two before it is done. The list source has written that frame's
  // sweep, so for it a free set already means the frame is done; a frame
  // without primitives lets the primitive source run ahead of it.
  assign list_claim = list_valid & ~list_grant & ~set_filling[list_set] & ~set_held[list_set];
  assign prim_claim = beat_valid & beat_write & ~prim_grant & ~set_filling[prim_set]
                    & ~set_held[prim_set] & (prim_ahead <= 4'd1);

  always_comb begin
    claim = 2'd0;
    if (list_claim) begin
      claim[list_set] = 1'b1;
    end
    if (prim_claim) begin
      claim[prim_set] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_filling <= 2'd0;
      set_held    <= 2'd0;
      set_frame   <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (claim[s]) begin
          set_filling[s] <= 1'b1;
          set_frame[s]   <= (list_claim && list_set == 1'(s)) ? list_frame : prim_frame;
        end else if (done[s]) begin
          set_filling[s] <= 1'b0;
          set_held[s]    <= 1'b1;
        end else if (release_set[s]) begin
          set_held[s]    <= 1'b0;
        end
      end
    end
  end

  // POOL_BLOCKS of 2048 or less
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_pool_small <= 1'b0;
    end else begin
      ev_pool_small <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (claim[s] && cfg_pool_blocks[s] <= 24'd2048) begin
          ev_pool_small <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic [1:0]   issue_count;
  logic [5:0]   outstanding;
  logic         room;
  logic         list_ready;
  logic         prim_ready;
  logic         prim_first;
  logic         pick_prim;
  logic         push;

  assign room       = (issue_count != 2'd2) & (outstanding <= 6'd31);
  assign list_ready = list_valid & list_grant & room;

  // A beat with no write only marks the end of its frame's table
  assign prim_ready = beat_valid & (~beat_write | (prim_grant & room));

  assign pick_prim = prim_ready & (prim_first | ~list_ready);
  assign beat_take = pick_prim;
  assign list_take = list_ready & ~pick_prim;
  assign push      = list_take | (beat_take & beat_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_first <= 1'b0;
    end else if (list_take) begin
      prim_first <= 1'b1;
    end else if (beat_take) begin
      prim_first <= 1'b0;
    end
  end

  // ==========================================================================
  // Issue queue
  // ==========================================================================

  logic [1:0][39:4]  queue_address;
  logic [1:0][127:0] queue_data;
  logic [1:0][15:0]  queue_strobe;
  logic              queue_write;
  logic              queue_read;
  logic              load;

  always_ff @(posedge clk) begin
    if (push) begin
      if (list_take) begin
        queue_address[queue_write] <= list_address;
        queue_data[queue_write]    <= {36'd0, list_data};
        queue_strobe[queue_write]  <= 16'hffff;
      end else begin
        queue_address[queue_write] <= beat_address;
        queue_data[queue_write]    <= beat_data;
        queue_strobe[queue_write]  <= beat_strobe;
      end
    end
  end

  logic aw_open;
  logic w_open;

  assign aw_open = ~axi_awvalid | axi_awready;
  assign w_open  = ~axi_wvalid | axi_wready;

  // The next write loads once both channels of the current one are clear
  assign load = (issue_count != 2'd0) & aw_open & w_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      issue_count <= 2'd0;
    end else begin
      queue_write <= queue_write ^ push;
      queue_read  <= queue_read ^ load;
      issue_count <= issue_count + {1'b0, push} - {1'b0, load};
    end
  end

  // ==========================================================================
  // AXI channels
  // ==========================================================================

  assign axi_awid    = 1'b0;
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'd0;
  assign axi_wlast   = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_bready  <= 1'b0;
    end else begin
      axi_awvalid <= load | (axi_awvalid & ~axi_awready);
      axi_wvalid  <= load | (axi_wvalid & ~axi_wready);
      axi_bready  <= 1'b1;
    end
  end

  // Each payload follows the queue head whenever its channel holds nothing,
  // so the wide enables see one gate after the ready inputs. The valids
  // alone decide when a write is presented.
  always_ff @(posedge clk) begin
    if (aw_open) begin
      axi_awaddr <= {queue_address[queue_read], 4'd0};
    end
    if (w_open) begin
      axi_wdata <= queue_data[queue_read];
      axi_wstrb <= queue_strobe[queue_read];
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic       response;
  logic [7:0] response_count;
  logic [7:0] issue_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response     <= 1'b0;
      ev_axi_error <= 1'b0;
    end else begin
      response     <= axi_bvalid & axi_bready;
      ev_axi_error <= axi_bvalid & axi_bready & (axi_bresp != 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= 8'd0;
      issue_total    <= 8'd0;
      outstanding    <= 6'd0;
    end else begin
      response_count <= response_count + {7'd0, response};
      issue_total    <= issue_total + {7'd0, push};
      outstanding    <= outstanding + {5'd0, push} - {5'd0, response};
    end
  end

  // ==========================================================================
  // Frame completion
  // ==========================================================================

  logic [1:0]      noted;
  logic [1:0][7:0] noted_total;
  logic [3:0]      noted_frames;
  logic            note;
  logic            done_set;
  logic [7:0]      response_lead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_frame <= 4'd0;
      prim_frame <= 4'd0;
    end else begin
      list_frame <= list_frame + {3'd0, list_take & list_frame_end};
      prim_frame <= prim_frame + {3'd0, beat_take & beat_frame_end};
    end
  end

  // Both sources past the frame: its writes are all issued
  assign note = (list_frame != noted_frames) & (prim_frame != noted_frames);

  assign done_set      = done_frames[0];
  assign response_lead = response_count - noted_total[done_set];

  always_comb begin
    done = 2'd0;
    done[done_set] = noted[done_set] & ~response_lead[7];
  end

  always_ff @(posedge clk) begin
    if (note) begin
      noted_total[noted_frames[0]] <= issue_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noted        <= 2'd0;
      noted_frames <= 4'd0;
      done_frames  <= 4'd0;
      ev_frame     <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (note && noted_frames[0] == 1'(s)) begin
          noted[s] <= 1'b1;
        end else if (done[s]) begin
          noted[s] <= 1'b0;
        end
      end
      noted_frames <= noted_frames + {3'd0, note};
      done_frames  <= done_frames + {3'd0, |done};
      ev_frame     <= |done;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_idle <= 1'b0;
    end else begin
      back_idle <= merge_idle & tail_idle & ids_idle & ~list_valid & ~beat_valid
                 & (issue_count == 2'd0) & ~axi_awvalid & ~axi_wvalid & (outstanding == 6'd0)
                 & (noted == 2'd0) & ~note;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once the reset has been seen: from a random start the
  // state means nothing until the synchronized reset has reached it. The
  // flag serves the assertions only, which synthesis ignores.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(push && !load && issue_count == 2'd2))
        else $error("issue queue overflow");
      assert (!(response && outstanding == 6'd0 && !push))
        else $error("write response with no write outstanding");
      assert (outstanding <= 6'd32)
        else $error("more than 32 writes outstanding");
    end
  end

endmodule
