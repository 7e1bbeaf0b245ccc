// ==========================================================================
// vte_res_router.sv
// Result credits, upstream bus and result port
// ==========================================================================

module vte_res_router (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_core_n,

  // Frame
  input  logic                     frame_start,
  input  vte_tile_pkg::frame_cfg_t frame_cfg,
  output logic                     frame_done,

  // Tiles
  input  logic [5:0]               tile_res_valid,
  input  logic [5:0][31:0]         tile_res_data,
  input  logic [5:0]               tile_res_last,
  output logic [5:0]               tile_res_credit,

  // Results out
  output logic                     res_tvalid,
  input  logic                     res_tready,
  output logic [127:0]             res_tdata,
  output logic                     res_tlast,
  output logic [2:0]               res_tid
);

  // Buffer beyond the arrival register: four beats in the queue and one in
  // the output register, so 20 words can be promised to a tile.
  localparam int QUEUE_BEATS = 4;
  localparam int CAP_WORDS   = 4 * (QUEUE_BEATS + 1);

  logic rst_q_n;
  logic start_q;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_core_n;
  end

  // Local copy of the frame start, which comes from across the die
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= frame_start;
    end
  end

  // ------------------------------------------------------------------------
  // Result length
  // ------------------------------------------------------------------------

  // Every tile ends the frame with T_L tokens of 48 words, T_L following
  // r_l = min(r, ceil(T_l/2) - 1) over the layers, one layer in two cycles.
  logic [7:0]  calc_tokens;
  logic [3:0]  calc_layers;
  logic [4:0]  calc_merge;
  logic        calc_phase;
  logic [6:0]  calc_half;
  logic [6:0]  calc_step;
  logic        calc_settled;
  logic        length_ready;
  logic [12:0] words_total;

  assign calc_half = 7'((calc_tokens - 8'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      calc_tokens <= 8'd1;
      calc_layers <= '0;
      calc_merge  <= '0;
      calc_phase  <= 1'b0;
    end else if (start_q) begin
      calc_tokens <= frame_cfg.tokens;
      calc_layers <= frame_cfg.layers;
      calc_merge  <= frame_cfg.merge;
      calc_phase  <= 1'b0;
    end else if (calc_layers != 4'd0) begin
      calc_phase <= !calc_phase;
      if (calc_phase) begin
        calc_tokens <= calc_tokens - {1'b0, calc_step};
        calc_layers <= calc_layers - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    calc_step <= ({2'd0, calc_merge} < calc_half) ? {2'd0, calc_merge} : calc_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      calc_settled <= 1'b0;
    end else begin
      calc_settled <= (calc_layers == 4'd0);
    end
    words_total <= {calc_tokens, 5'd0} + {1'b0, calc_tokens, 4'd0};
  end

  assign length_ready = (calc_layers == 4'd0) & calc_settled;

  // ------------------------------------------------------------------------
  // Upstream bus: two stages per column, then the merge at the east edge
  // ------------------------------------------------------------------------

  logic        up1_valid [3];
  logic [31:0] up1_data  [3];
  logic        up1_last  [3];
  logic        up2_valid [3];
  logic [31:0] up2_data  [3];
  logic        up2_last  [3];
  logic        arrive_valid;
  logic [31:0] arrive_data;
  logic        arrive_last;

  // Only the tile being drained holds credits, so the columns are ORed
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (!rst_q_n) begin
        up1_valid[c] <= 1'b0;
        up2_valid[c] <= 1'b0;
      end else begin
        up1_valid[c] <= tile_res_valid[c] | tile_res_valid[c + 3];
        up2_valid[c] <= up1_valid[c];
      end
      up1_data[c] <= (tile_res_data[c] & {32{tile_res_valid[c]}})
                   | (tile_res_data[c + 3] & {32{tile_res_valid[c + 3]}});
      up1_last[c] <= (tile_res_last[c] & tile_res_valid[c])
                   | (tile_res_last[c + 3] & tile_res_valid[c + 3]);
      up2_data[c] <= up1_data[c] & {32{up1_valid[c]}};
      up2_last[c] <= up1_last[c] & up1_valid[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= up2_valid[0] | up2_valid[1] | up2_valid[2];
    end
    arrive_data <= up2_data[0] | up2_data[1] | up2_data[2];
    arrive_last <= up2_last[0] | up2_last[1] | up2_last[2];
  end

  // ------------------------------------------------------------------------
  // Drain order and credits
  // ------------------------------------------------------------------------

  logic        drain_active;
  logic [2:0]  drain_tile;
  logic        length_pending;
  logic [12:0] credits_left;
  logic [4:0]  reserved;
  logic        tile_done;
  logic        left_zero;
  logic        room;
  logic        credit_issue;
  logic [5:0]  credit_stage1;
  logic [5:0]  credit_stage2;
  logic        out_valid;
  logic        out_take;
  logic        take_q;

  assign out_take  = out_valid & res_tready;

  // res_tready comes from the pin with most of the period spent outside,
  // so the buffer's space is given back one cycle after the beat leaves.
  // A full buffer then waits one cycle longer for its next credit.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= out_take;
    end
  end
  assign tile_done = arrive_valid & arrive_last;

  // Credits go to the tile being drained, up to its result length and up to
  // the words that the buffer can still take. Both limits are kept as flags
  // a cycle ahead, so the issue does not wait on the counters' compares.
  assign credit_issue = !left_zero & room & !tile_done;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      drain_active   <= 1'b0;
      drain_tile     <= '0;
      length_pending <= 1'b0;
      credits_left   <= '0;
      left_zero      <= 1'b1;
    end else if (start_q) begin
      drain_active   <= 1'b1;
      drain_tile     <= '0;
      length_pending <= 1'b1;
      credits_left   <= '0;
      left_zero      <= 1'b1;
    end else if (length_pending && length_ready) begin
      length_pending <= 1'b0;
      credits_left   <= words_total;
      left_zero      <= 1'b0;
    end else if (tile_done && drain_active) begin
      if (drain_tile == 3'd5) begin
        drain_active <= 1'b0;
        credits_left <= '0;
        left_zero    <= 1'b1;
      end else begin
        drain_tile   <= drain_tile + 3'd1;
        credits_left <= words_total;
        left_zero    <= 1'b0;
      end
    end else if (credit_issue) begin
      credits_left <= credits_left - 13'd1;
      left_zero    <= (credits_left == 13'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      room <= 1'b1;
    end else if (take_q) begin
      room <= 1'b1;
    end else if (credit_issue) begin
      room <= (reserved < 5'(CAP_WORDS - 1));
    end else begin
      room <= (reserved < 5'(CAP_WORDS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(credit_issue) - (take_q ? 5'd4 : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      credit_stage1   <= '0;
      credit_stage2   <= '0;
      tile_res_credit <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        credit_stage1[k] <= credit_issue & (drain_tile == 3'(k));
      end
      credit_stage2   <= credit_stage1;
      tile_res_credit <= credit_stage2;
    end
  end

  // ------------------------------------------------------------------------
  // Widening to 128-bit beats
  // ------------------------------------------------------------------------

  logic [1:0]   word_index;
  logic [95:0]  word_acc;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      word_index <= '0;
    end else if (arrive_valid) begin
      word_index <= word_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      case (word_index)
        2'd0: begin
          word_acc[31:0] <= arrive_data;
        end
        2'd1: begin
          word_acc[63:32] <= arrive_data;
        end
        2'd2: begin
          word_acc[95:64] <= arrive_data;
        end
        default: begin
        end
      endcase
    end
  end

  assign push      = arrive_valid & (word_index == 2'd3);
  assign push_data = {arrive_data, word_acc};
  assign push_last = arrive_last;

  // ------------------------------------------------------------------------
  // Beat queue and output register
  // ------------------------------------------------------------------------

  logic [127:0] queue_data [QUEUE_BEATS];
  logic         queue_last [QUEUE_BEATS];
  logic [2:0]   queue_tid  [QUEUE_BEATS];
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [2:0]   queue_count;
  logic         pop;
  logic [127:0] out_data;
  logic         out_last;
  logic [2:0]   out_tid;

  // The output register loads only while empty, which keeps res_tready off
  // the queue. A beat every other cycle is still four times the word rate.
  assign pop = (queue_count != 3'd0) & !out_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_ptr] <= push_data;
      queue_last[write_ptr] <= push_last;
      queue_tid[write_ptr]  <= drain_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      out_tid    <= '0;
      frame_done <= 1'b0;
    end else begin
      if (pop) begin
        out_last <= queue_last[read_ptr];
        out_tid  <= queue_tid[read_ptr];
      end
      if (pop) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
      frame_done <= out_take & out_last & (out_tid == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= queue_data[read_ptr];
    end
  end

  // The raw reset drops the valid at once, ahead of the next edge
  assign res_tvalid = out_valid & rst_n;
  assign res_tdata  = out_data;
  assign res_tlast  = out_last;
  assign res_tid    = out_tid;

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The simulator can start from random state with the reset
  // released, so the checks wait until a reset has been seen.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q_n && reset_seen) begin
      assert (!push || queue_count != 3'(QUEUE_BEATS) || pop);
      assert (reserved <= 5'(CAP_WORDS));
    end
  end
`endif

endmodule
