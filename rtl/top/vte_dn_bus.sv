// ==========================================================================
// vte_dn_bus.sv
// Downstream bus: arbiter, weight credits, spine to tiles
// ==========================================================================

module vte_dn_bus
  import vte_top_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_core_n,

  // Weights in
  input  logic                     wgt_tvalid,
  output logic                     wgt_tready,
  input  logic [127:0]             wgt_tdata,

  // Tokens in
  input  logic                     tok_tvalid,
  output logic                     tok_tready,
  input  logic [127:0]             tok_tdata,
  input  logic                     tok_tlast,
  input  logic [2:0]               tok_tdest,

  // Frame start
  input  logic                     frame_start,
  input  vte_tile_pkg::frame_cfg_t frame_cfg,

  // Tiles, a column each for the data
  output logic [5:0]               tile_wgt_valid,
  output logic [5:0]               tile_tok_valid,
  output logic [5:0]               tile_tok_last,
  output logic [5:0]               tile_cfg_valid,
  output logic [2:0][127:0]        column_data,
  input  logic [5:0]               tile_wgt_credit,
  input  logic [5:0]               tile_sts_busy,
  output logic [5:0]               tile_busy
);

  localparam int SLICE_LAST = vte_tile_pkg::SLICE_BEATS - 1;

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
  // Tile credits and busy, returned along the spine
  // ------------------------------------------------------------------------

  logic [5:0] credit_stage1;
  logic [5:0] credit_stage2;
  logic [5:0] credit_return;
  logic [5:0] sts_stage1;
  logic [5:0] sts_stage2;
  logic [5:0] sts_busy_q;
  logic [5:0] start_pending;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      credit_stage1 <= '0;
      credit_stage2 <= '0;
      credit_return <= '0;
      sts_stage1    <= '0;
      sts_stage2    <= '0;
      sts_busy_q    <= '0;
    end else begin
      credit_stage1 <= tile_wgt_credit;
      credit_stage2 <= credit_stage1;
      credit_return <= credit_stage2;
      sts_stage1    <= tile_sts_busy;
      sts_stage2    <= sts_stage1;
      sts_busy_q    <= sts_stage2;
    end
  end

  // A tile counts as busy from the frame start until its own busy flag has
  // come back, which covers the trip of the configuration beat and the flag.
  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      start_pending <= '0;
    end else if (start_q) begin
      start_pending <= '1;
    end else begin
      start_pending <= start_pending & ~sts_busy_q;
    end
  end

  assign tile_busy = start_pending | sts_busy_q;

  // ------------------------------------------------------------------------
  // Arbiter: frame start, then token, then weight
  // ------------------------------------------------------------------------

  // Each ready is registered and decided a cycle ahead, so the beat that it
  // admits goes straight into the bus register in the cycle it is taken.

  vte_tile_pkg::frame_cfg_t cfg_q;
  logic                     cfg_pending;
  logic                     cfg_go;
  logic                     cfg_sel_q;
  logic                     tok_ready_q;
  logic                     tok_ready_pin;
  logic                     tok_ready_d;
  logic                     tok_take;
  logic                     tok_idle;
  logic                     tok_hold_off;
  logic                     wgt_ready_q;
  logic                     wgt_ready_pin;
  logic                     wgt_ready_d;
  logic                     wgt_take;
  logic                     wgt_take_q;
  logic [9:0]               beat_q;
  logic                     beat_first;
  logic                     beat_last;
  logic [9:0]               beat_ahead;
  logic                     spend;
  logic                     room_take;
  logic                     room_wait;
  logic [5:0][1:0]          credits_q;
  logic                     all_room;
  (* keep *) logic          ready_take;
  (* keep *) logic          ready_wait;

  always_ff @(posedge clk) begin
    if (start_q) begin
      cfg_q <= frame_cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      cfg_pending <= 1'b0;
    end else if (start_q) begin
      cfg_pending <= 1'b1;
    end else if (cfg_sel_q) begin
      cfg_pending <= 1'b0;
    end
  end

  assign cfg_go = cfg_pending & !cfg_sel_q;

  // Token: the beat on the pins is known only while it waits, so a token is
  // admitted one cycle after it is first seen. Beats for tiles 6 and 7 are
  // taken and dropped.
  assign tok_take = tok_ready_q & tok_tvalid;
  assign tok_idle = (tok_tdest[2] & tok_tdest[1]) ? 1'b1 : !tile_busy[tok_tdest];
  assign tok_ready_d = !cfg_go & tok_tvalid & !tok_ready_q & tok_idle;

  // Weights wait while the token stream holds the bus, but never for a
  // token that waits on a busy tile.
  assign tok_hold_off = tok_ready_d | tok_take;

  // Weight: a slice starts only when every tile has a free slice buffer,
  // whose credit is spent on the slice's first beat. The beat count and the
  // credits take each beat a cycle late, to keep the weight pins off their
  // adders, so the admission looks at them with that beat applied.
  assign wgt_take   = wgt_ready_q & wgt_tvalid;
  assign beat_first = (beat_q == 10'd0);
  assign beat_last  = (beat_q == 10'(SLICE_LAST));
  assign beat_ahead = wgt_take_q ? (beat_last ? 10'd0 : beat_q + 10'd1) : beat_q;
  assign spend      = wgt_take_q & beat_first;

  always_comb begin
    all_room = 1'b1;
    for (int k = 0; k < 6; k++) begin
      if (credits_q[k] == 2'(spend) && !credit_return[k]) begin
        all_room = 1'b0;
      end
    end
  end

  assign room_take = (beat_ahead != 10'(SLICE_LAST)) | all_room;
  assign room_wait = (beat_ahead != 10'd0) | all_room;
  // wgt_tvalid arrives late in the cycle, so it only selects between two
  // results that the registers and the token pins decide. Both are kept as
  // nets of their own, so that synthesis does not fold the pin into the
  // room and credit logic, some six levels deep.
  assign ready_take  = !cfg_go & !tok_hold_off & room_take;
  assign ready_wait  = !cfg_go & !tok_hold_off & room_wait;
  assign wgt_ready_d = wgt_take ? ready_take : ready_wait;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      cfg_sel_q     <= 1'b0;
      tok_ready_q   <= 1'b0;
      wgt_ready_q   <= 1'b0;
      tok_ready_pin <= 1'b0;
      wgt_ready_pin <= 1'b0;
    end else begin
      cfg_sel_q     <= cfg_go;
      tok_ready_q   <= tok_ready_d;
      wgt_ready_q   <= wgt_ready_d;
      tok_ready_pin <= tok_ready_d;
      wgt_ready_pin <= wgt_ready_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      wgt_take_q <= 1'b0;
      beat_q     <= '0;
    end else begin
      wgt_take_q <= wgt_take;
      beat_q     <= beat_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      for (int k = 0; k < 6; k++) begin
        credits_q[k] <= 2'd2;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        credits_q[k] <= credits_q[k] + 2'(credit_return[k]) - 2'(spend);
      end
    end
  end

  // Copies of the readies drive the pins, away from the select fanout. The
  // raw reset drops them at once, ahead of the next edge.
  assign wgt_tready = wgt_ready_pin & rst_n;
  assign tok_tready = tok_ready_pin & rst_n;

  // ------------------------------------------------------------------------
  // West-edge bus register
  // ------------------------------------------------------------------------

  logic         bus0_valid;
  beat_type_t   bus0_type;
  logic [2:0]   bus0_dest;
  logic         bus0_last;
  logic [127:0] bus0_data;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      bus0_valid <= 1'b0;
    end else begin
      bus0_valid <= cfg_sel_q | tok_take | wgt_take;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_sel_q) begin
      bus0_type <= BEAT_CONFIG;
      bus0_data <= pack_cfg(cfg_q);
    end else if (tok_ready_q) begin
      bus0_type <= BEAT_TOKEN;
      bus0_data <= tok_tdata;
    end else begin
      bus0_type <= BEAT_WEIGHT;
      bus0_data <= wgt_tdata;
    end
    bus0_dest <= tok_tdest;
    bus0_last <= tok_tlast;
  end

  // ------------------------------------------------------------------------
  // Spine: trunk stage, then two stages per tile column
  // ------------------------------------------------------------------------

  logic         bus1_valid;
  beat_type_t   bus1_type;
  logic [2:0]   bus1_dest;
  logic         bus1_last;
  logic [127:0] bus1_data;

  always_ff @(posedge clk) begin
    if (!rst_q_n) begin
      bus1_valid <= 1'b0;
    end else begin
      bus1_valid <= bus0_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus1_type <= bus0_type;
    bus1_dest <= bus0_dest;
    bus1_last <= bus0_last;
    bus1_data <= bus0_data;
  end

  logic         bus2_valid [3];
  beat_type_t   bus2_type  [3];
  logic [2:0]   bus2_dest  [3];
  logic         bus2_last  [3];
  logic [127:0] bus2_data  [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (!rst_q_n) begin
        bus2_valid[c] <= 1'b0;
      end else begin
        bus2_valid[c] <= bus1_valid;
      end
      bus2_type[c] <= bus1_type;
      bus2_dest[c] <= bus1_dest;
      bus2_last[c] <= bus1_last;
      bus2_data[c] <= bus1_data;
    end
  end

  // Column c feeds tile c (north) and tile c+3 (south)
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (!rst_q_n) begin
        tile_wgt_valid[c]     <= 1'b0;
        tile_wgt_valid[c + 3] <= 1'b0;
        tile_cfg_valid[c]     <= 1'b0;
        tile_cfg_valid[c + 3] <= 1'b0;
        tile_tok_valid[c]     <= 1'b0;
        tile_tok_valid[c + 3] <= 1'b0;
        tile_tok_last[c]      <= 1'b0;
        tile_tok_last[c + 3]  <= 1'b0;
      end else begin
        tile_wgt_valid[c]     <= bus2_valid[c] & (bus2_type[c] == BEAT_WEIGHT);
        tile_wgt_valid[c + 3] <= bus2_valid[c] & (bus2_type[c] == BEAT_WEIGHT);
        tile_cfg_valid[c]     <= bus2_valid[c] & (bus2_type[c] == BEAT_CONFIG);
        tile_cfg_valid[c + 3] <= bus2_valid[c] & (bus2_type[c] == BEAT_CONFIG);
        tile_tok_valid[c]     <= bus2_valid[c] & (bus2_type[c] == BEAT_TOKEN) & (bus2_dest[c] == 3'(c));
        tile_tok_valid[c + 3] <= bus2_valid[c] & (bus2_type[c] == BEAT_TOKEN) & (bus2_dest[c] == 3'(c + 3));
        tile_tok_last[c]      <= bus2_valid[c] & (bus2_type[c] == BEAT_TOKEN) & (bus2_dest[c] == 3'(c)) & bus2_last[c];
        tile_tok_last[c + 3]  <= bus2_valid[c] & (bus2_type[c] == BEAT_TOKEN) & (bus2_dest[c] == 3'(c + 3)) & bus2_last[c];
      end
      column_data[c] <= bus2_data[c];
    end
  end

endmodule
