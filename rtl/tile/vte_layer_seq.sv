// ==========================================================================
// vte_layer_seq.sv
// Layer sequencer, operand fetch and weight slice buffers
// ==========================================================================

module vte_layer_seq
  import vte_tile_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Port registers
  input  logic                 cfg_valid,
  input  logic                 tok_valid,
  input  logic                 tok_last,
  input  logic                 wgt_valid,
  input  logic [127:0]         bus_data,
  output logic                 wgt_credit,
  output logic                 sts_busy,

  // Ownership
  output logic                 residual_set,
  output logic                 engine_owns_ks,
  output logic                 stream_owns_im,

  // Token and weight beats
  output logic [BANKS-1:0]     beat_banks,
  output logic [7:0]           beat_token_addr,
  output logic [7:0]           beat_weight_addr,

  // Operand fetch
  output logic [1:0]           fetch_row_ce,
  output logic [3:0]           fetch_row_code,
  output logic [BANKS-1:0]     fetch_row_banks,
  output logic [7:0]           fetch_row_addr,
  output logic                 fetch_shared_ce,
  output logic [4:0]           fetch_shared_bank,
  output logic [BANKS-1:0]     fetch_shared_banks,
  output logic [7:0]           fetch_shared_addr,
  output logic [1:0]           fetch_partial_ce,
  output logic [3:0]           fetch_partial_code,
  output logic [BANKS-1:0]     fetch_partial_banks,
  output logic [7:0]           fetch_partial_addr,

  // MAC control, aligned with the operand registers
  output logic                 mac_valid,
  output logic                 mac_weighted,
  output logic                 mac_first,
  output logic                 mac_last,
  output logic [1:0]           mac_sub,
  output logic                 mac_preload,
  output logic [1:0]           mac_preload_lane,
  output logic [TAG_WIDTH-1:0] mac_tag,

  // Vector unit
  output logic                 sum_index_valid,
  output logic [6:0]           sum_index,
  output logic [4:0]           requant_shift,
  output logic [1:0]           head,
  output logic [7:0]           tokens,
  output logic [7:0]           final_tokens,
  output logic                 norm_start,
  output logic [7:0]           norm_first,
  output logic [7:0]           norm_end,
  input  logic                 norm_done,
  output logic                 softmax_start,
  output logic [1:0]           softmax_rows,
  output logic [5:0]           softmax_pair,
  input  logic                 softmax_done,
  output logic                 drain_start,
  input  logic                 drain_done,

  // Merge unit
  output logic                 layer_start,
  output logic [4:0]           merge_count,
  output logic                 last_head,
  output logic                 keys_done,
  output logic                 working_free,
  output logic                 attention_done,
  input  logic                 merge_ready,

  // Token stream
  output logic                 frame_start,
  input  logic                 init_done,
  output logic                 copy_start,
  input  logic                 copy_done
);

  // Cycles from the last operand fetch until every result is in its bank
  localparam int DRAIN_CYCLES = 20;
  localparam int SUB_BITS     = (SUBS == 4) ? 2 : 1;

  // ------------------------------------------------------------------------
  // Frame configuration
  // ------------------------------------------------------------------------

  frame_cfg_t cfg;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_INIT,
    ST_LAYER,
    ST_NORM1,
    ST_SLICE,
    ST_SCORE,
    ST_SOFTMAX,
    ST_SUM,
    ST_MERGE,
    ST_COPY,
    ST_SIZES,
    ST_GROUPS,
    ST_NORM2,
    ST_DRAIN
  } state_t;

  typedef enum logic [2:0] {
    SLICE_K,
    SLICE_V,
    SLICE_Q,
    SLICE_O,
    SLICE_FC1,
    SLICE_FC2
  } slice_t;

  typedef enum logic [2:0] {
    OP_QKV,
    OP_OUT,
    OP_FC1,
    OP_FC2,
    OP_SCORE,
    OP_SUM
  } op_t;

  state_t     state;
  slice_t     slice;
  logic       step_started;
  logic [3:0] layer;
  logic [7:0] layer_tokens;
  logic [7:0] mlp_tokens;
  logic [6:0] pairs;
  logic [5:0] pair_final;
  logic [7:0] token_final;
  logic [5:0] group_final;
  logic [5:0] pair;
  logic [3:0] fc1_index;
  logic [1:0] fc2_block;
  logic [1:0] fc2_quarter;
  logic [2:0] group;
  logic [2:0] group_count;
  logic [5:0] group_base;
  logic [5:0] group_extra;
  logic [6:0] group_begin;
  logic [6:0] group_end;
  logic       in_mlp;

  // ------------------------------------------------------------------------
  // Weight slice buffers
  // ------------------------------------------------------------------------

  logic       fill_buffer;
  logic [9:0] fill_beat;
  logic       fill_buffer_next;
  logic [9:0] fill_beat_next;
  logic [1:0] buffer_full;
  logic       use_buffer;
  logic       release_buffer;

  always_comb begin
    fill_buffer_next = fill_buffer;
    fill_beat_next   = fill_beat;
    if (wgt_valid) begin
      if (fill_beat == 10'(SLICE_BEATS - 1)) begin
        fill_beat_next   = '0;
        fill_buffer_next = ~fill_buffer;
      end else begin
        fill_beat_next = fill_beat + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      fill_beat   <= '0;
      buffer_full <= '0;
      use_buffer  <= 1'b0;
      wgt_credit  <= 1'b0;
    end else begin
      wgt_credit  <= release_buffer;
      fill_buffer <= fill_buffer_next;
      fill_beat   <= fill_beat_next;
      for (int b = 0; b < 2; b++) begin
        if (wgt_valid && fill_beat == 10'(SLICE_BEATS - 1) && fill_buffer == b[0]) begin
          buffer_full[b] <= 1'b1;
        end else if (release_buffer && use_buffer == b[0]) begin
          buffer_full[b] <= 1'b0;
        end
      end
      if (release_buffer) begin
        use_buffer <= ~use_buffer;
      end
    end
  end

`ifndef SYNTHESIS
  // The simulator can start from random state with the reset
  // released, so the checks wait until a reset has been seen.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(wgt_valid && buffer_full[fill_buffer]))
        else $error("weight beat for a full slice buffer");
      assert (!(wgt_valid && tok_valid))
        else $error("weight and token beat in one cycle");
    end
  end
`endif

  // ------------------------------------------------------------------------
  // Token load
  // ------------------------------------------------------------------------

  logic [6:0]       load_token;
  logic [3:0]       load_word;
  logic [6:0]       load_token_next;
  logic [3:0]       load_word_next;
  logic             token_write;
  logic [11:0]      token_banks;
  logic [7:0]       token_addr;
  logic [5:0]       weight_banks;

  assign token_write = tok_valid & ~sts_busy;

  always_comb begin
    load_token_next = load_token;
    load_word_next  = load_word;
    if (state == ST_IDLE && cfg_valid) begin
      load_token_next = '0;
      load_word_next  = '0;
    end else if (token_write) begin
      if (tok_last) begin
        load_token_next = '0;
        load_word_next  = '0;
      end else if (load_word == 4'd11) begin
        load_word_next  = '0;
        load_token_next = load_token + 7'd1;
      end else begin
        load_word_next = load_word + 4'd1;
      end
    end
  end

  // The banks and address of the next beats are decoded from the counters'
  // next values, so a beat write starts from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_token   <= '0;
      load_word    <= '0;
      token_banks  <= '0;
      token_addr   <= '0;
      weight_banks <= '0;
    end else begin
      load_token   <= load_token_next;
      load_word    <= load_word_next;
      token_banks  <= 12'(1) << ((residual_set ? 4'd6 : 4'd0) + (load_token_next[0] ? 4'd3 : 4'd0)
                                 + 4'(load_word_next % 4'd3));
      token_addr   <= {load_token_next[6:1], 2'b00} + 8'(load_word_next / 4'd3);
      weight_banks <= 6'(1) << ((fill_buffer_next ? 3'd3 : 3'd0) + 3'(fill_beat_next[9:8]));
    end
  end

  // Beat writes: a weight beat goes to the filling buffer, a token beat to
  // the residual set. The two never come in one cycle.
  always_comb begin
    beat_banks                = '0;
    beat_banks[11:0]          = token_write ? token_banks : 12'd0;
    beat_banks[BANK_W +: 6]   = wgt_valid ? weight_banks : 6'd0;
    beat_token_addr           = token_addr;
    beat_weight_addr          = fill_beat[7:0];
  end

  // ------------------------------------------------------------------------
  // Operand fetch engine
  // ------------------------------------------------------------------------

  logic       engine_start;
  op_t        engine_op;
  logic [5:0] engine_pair_first;
  logic [5:0] engine_pair_last;
  logic [7:0] engine_out_last;
  logic [6:0] engine_inner_last;
  logic [1:0] engine_sub_last;
  logic [7:0] engine_tokens;

  logic       running;
  logic [4:0] drain_count;
  logic       engine_done;
  op_t        op;
  logic [5:0] pair_first;
  logic [5:0] pair_last;
  logic [7:0] out_last;
  logic [6:0] inner_last;
  logic [1:0] sub_last;
  logic [7:0] row_tokens;
  logic [5:0] count_pair;
  logic [7:0] count_out;
  logic [6:0] count_inner;
  logic [1:0] count_sub;
  logic [9:0] count_beat;
  logic       wrap_sub;
  logic       wrap_inner;
  logic       wrap_out;
  logic       wrap_pair;

  assign wrap_sub   = count_sub == sub_last;
  assign wrap_inner = count_inner == inner_last;
  assign wrap_out   = count_out == out_last;
  assign wrap_pair  = count_pair == pair_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      drain_count <= '0;
      engine_done <= 1'b0;
    end else begin
      engine_done <= 1'b0;
      if (engine_start) begin
        running <= 1'b1;
      end else if (running && wrap_sub && wrap_inner && wrap_out && wrap_pair) begin
        running     <= 1'b0;
        drain_count <= 5'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 5'd1;
        engine_done <= drain_count == 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      op          <= engine_op;
      pair_first  <= engine_pair_first;
      pair_last   <= engine_pair_last;
      out_last    <= engine_out_last;
      inner_last  <= engine_inner_last;
      sub_last    <= engine_sub_last;
      row_tokens  <= engine_tokens;
      count_pair  <= engine_pair_first;
      count_out   <= '0;
      count_inner <= '0;
      count_sub   <= '0;
      count_beat  <= '0;
    end else if (running) begin
      if (wrap_sub) begin
        count_sub  <= '0;
        count_beat <= count_beat + 10'd1;
        if (wrap_inner) begin
          count_inner <= '0;
          if (wrap_out) begin
            count_out  <= '0;
            count_beat <= '0;
            count_pair <= count_pair + 6'd1;
          end else begin
            count_out <= count_out + 8'd1;
          end
        end else begin
          count_inner <= count_inner + 7'd1;
        end
      end else begin
        count_sub <= count_sub + 2'd1;
      end
    end
  end

  // Fetch and tag of the current count
  logic [1:0]   rows;
  logic [5:0]   group_pair;
  logic [7:0]   pair_base;
  logic [3:0]   inner_mod3;
  logic [7:0]   inner_div3;
  logic [3:0]   word_out;
  logic [3:0]   word_mod3;
  logic [7:0]   word_div3;
  logic [5:0]   hidden_word;
  logic [3:0]   hidden_mod3;
  logic [7:0]   hidden_div3;
  logic [6:0]   key;
  logic [3:0]   work_code;
  logic [3:0]   residual_code;
  logic [3:0]   head_code;
  logic [1:0]   sum_word;
  logic [1:0]   sum_sub;

  logic [1:0]   next_row_ce;
  logic [3:0]   next_row_code;
  logic [7:0]   next_row_addr;
  logic         next_shared_ce;
  logic [4:0]   next_shared_bank;
  logic [7:0]   next_shared_addr;
  logic [1:0]   next_partial_ce;
  logic [3:0]   next_partial_code;
  logic [7:0]   next_partial_addr;
  logic         next_first;
  logic         next_last;
  logic [1:0]   next_sub;
  logic         next_preload;
  result_tag_t  next_tag;

  always_comb begin
    rows[0] = {1'b0, count_pair, 1'b0} < row_tokens;
    rows[1] = {1'b0, count_pair, 1'b1} < row_tokens;
    group_pair  = count_pair - pair_first;
    pair_base   = {count_pair, 2'b00};
    inner_mod3  = 4'(count_inner[3:0] % 4'd3);
    inner_div3  = 8'(count_inner[3:0] / 4'd3);
    key         = count_out[6:0];
    work_code   = residual_set ? CODE_SET0 : CODE_SET1;
    residual_code = residual_set ? CODE_SET1 : CODE_SET0;
    sum_word    = (SUBS > 1) ? 2'(count_out >> SUB_BITS) : 2'(count_out);
    sum_sub     = (SUBS > 1) ? 2'(count_out[SUB_BITS-1:0]) : 2'd0;

    // Residual word of an output projection or of the second MLP layer
    if (op == OP_OUT) begin
      word_out = count_out[7:4];
    end else begin
      word_out = {fc2_block, count_out[5:4]};
    end
    word_mod3 = word_out % 4'd3;
    word_div3 = 8'(word_out / 4'd3);

    hidden_word = {fc1_index, count_out[5:4]};
    hidden_mod3 = 4'(hidden_word % 6'd3);
    hidden_div3 = 8'(hidden_word / 6'd3);

    case (slice)
      SLICE_K: head_code = CODE_K;
      SLICE_V: head_code = CODE_V;
      default: head_code = CODE_Q;
    endcase

    next_row_ce       = '0;
    next_row_code     = CODE_Q;
    next_row_addr     = pair_base + 8'(count_inner);
    next_shared_ce    = count_sub == '0;
    next_shared_bank  = 5'(BANK_W) + (use_buffer ? 5'd3 : 5'd0) + 5'(count_beat[9:8]);
    next_shared_addr  = count_beat[7:0];
    next_partial_ce   = '0;
    next_partial_code = CODE_KS + 4'(count_out[2]);
    next_partial_addr = {1'b0, group_pair[3:0], count_out[5:3]};
    next_first        = count_inner == '0 && count_sub == '0;
    next_last         = wrap_inner && wrap_sub;
    next_sub          = count_sub;
    next_preload      = 1'b0;

    next_tag            = '0;
    next_tag.rows       = rows;
    next_tag.position   = {3'b000, count_out[3:0]};
    next_tag.word_first = count_out[3:0] == 4'd0;
    next_tag.word_last  = count_out[3:0] == 4'd15;

    case (op)
      OP_QKV, OP_FC1: begin
        next_row_ce   = count_sub == '0 ? rows : 2'b00;
        next_row_code = work_code + inner_mod3;
        next_row_addr = pair_base + inner_div3;
        if (op == OP_QKV) begin
          next_tag.kind = KIND_QKV;
          next_tag.code = head_code;
          next_tag.addr = pair_base + 8'(count_out[5:4]);
        end else begin
          next_tag.kind = KIND_FC1;
          next_tag.code = CODE_Q + hidden_mod3;
          next_tag.addr = {group_pair[3:0], 4'b0000} + hidden_div3;
        end
      end
      OP_OUT: begin
        next_row_ce   = count_sub == '0 ? rows : 2'b00;
        next_row_code = CODE_Q;
        next_tag.kind = KIND_OUT;
        next_tag.code = residual_code + word_mod3;
        next_tag.addr = pair_base + word_div3;
      end
      OP_FC2: begin
        next_row_ce   = count_sub == '0 ? rows : 2'b00;
        next_row_code = CODE_Q + inner_mod3;
        next_row_addr = {group_pair[3:0], 4'b0000} + {4'b0000, fc2_quarter, 2'b00} + inner_div3;
        next_preload  = fc2_quarter != 2'd0;
        if (fc2_quarter != 2'd0 && next_first && count_out[1:0] == 2'd0) begin
          next_partial_ce = rows;
        end
        if (fc2_quarter == 2'd3) begin
          next_tag.kind = KIND_FC2;
          next_tag.code = residual_code + word_mod3;
          next_tag.addr = pair_base + word_div3;
        end else begin
          next_tag.kind       = KIND_PARTIAL;
          next_tag.code       = CODE_KS + 4'(count_out[2]);
          next_tag.addr       = next_partial_addr;
          next_tag.position   = {5'b00000, count_out[1:0]};
          next_tag.word_first = count_out[1:0] == 2'd0;
          next_tag.word_last  = count_out[1:0] == 2'd3;
        end
      end
      OP_SCORE: begin
        next_row_ce      = count_sub == '0 ? rows : 2'b00;
        next_row_code    = CODE_Q;
        next_shared_bank = 5'(BANK_K) + 5'(key[0]);
        next_shared_addr = {key[6:1], 2'b00} + 8'(count_inner);
        next_tag.kind       = KIND_SCORE;
        next_tag.position   = key;
        next_tag.word_first = count_out == '0;
        next_tag.word_last  = wrap_out;
      end
      default: begin
        // Weighted sum of V: the inner count runs over the keys
        next_shared_ce   = 1'b1;
        next_shared_bank = 5'(BANK_V) + 5'(count_inner[0]);
        next_shared_addr = {count_inner[6:1], 2'b00} + 8'(sum_word);
        next_first       = count_inner == '0;
        next_last        = wrap_inner;
        next_sub         = sum_sub;
        next_tag.kind       = KIND_SUM;
        next_tag.code       = CODE_Q;
        next_tag.addr       = pair_base + 8'(sum_word);
        next_tag.position   = 7'(sum_sub);
        next_tag.word_first = sum_sub == '0;
        next_tag.word_last  = sum_sub == 2'(SUBS - 1);
      end
    endcase
  end

  // Fetch registers in two stages: the request of the count, then the
  // request with its banks decoded, so the bank multiplexers start from
  // registers
  logic [1:0] early_row_ce;
  logic [3:0] early_row_code;
  logic [7:0] early_row_addr;
  logic       early_shared_ce;
  logic [4:0] early_shared_bank;
  logic [7:0] early_shared_addr;
  logic [1:0] early_partial_ce;
  logic [3:0] early_partial_code;
  logic [7:0] early_partial_addr;

  function automatic logic [BANKS-1:0] pair_banks(input logic [1:0] ce, input logic [3:0] code);
    logic [BANKS-1:0] banks;
    for (int b = 0; b < BANKS; b++) begin
      banks[b] = (ce[0] && pair_bank(code, 1'b0) == 5'(b)) || (ce[1] && pair_bank(code, 1'b1) == 5'(b));
    end
    return banks;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_row_ce        <= '0;
      early_shared_ce     <= 1'b0;
      early_partial_ce    <= '0;
      fetch_row_ce        <= '0;
      fetch_shared_ce     <= 1'b0;
      fetch_partial_ce    <= '0;
      fetch_row_banks     <= '0;
      fetch_shared_banks  <= '0;
      fetch_partial_banks <= '0;
    end else begin
      early_row_ce        <= running ? next_row_ce : 2'b00;
      early_shared_ce     <= running & next_shared_ce;
      early_partial_ce    <= running ? next_partial_ce : 2'b00;
      fetch_row_ce        <= early_row_ce;
      fetch_shared_ce     <= early_shared_ce;
      fetch_partial_ce    <= early_partial_ce;
      fetch_row_banks     <= pair_banks(early_row_ce, early_row_code);
      fetch_shared_banks  <= early_shared_ce ? BANKS'(1) << early_shared_bank : '0;
      fetch_partial_banks <= pair_banks(early_partial_ce, early_partial_code);
    end
  end

  always_ff @(posedge clk) begin
    early_row_code     <= next_row_code;
    early_row_addr     <= next_row_addr;
    early_shared_bank  <= next_shared_bank;
    early_shared_addr  <= next_shared_addr;
    early_partial_code <= next_partial_code;
    early_partial_addr <= next_partial_addr;
    fetch_row_code     <= early_row_code;
    fetch_row_addr     <= early_row_addr;
    fetch_shared_bank  <= early_shared_bank;
    fetch_shared_addr  <= early_shared_addr;
    fetch_partial_code <= early_partial_code;
    fetch_partial_addr <= early_partial_addr;
  end

  // The vector unit takes the key index two cycles ahead of the fetch, since
  // its probability pipeline is two stages longer than the read latency
  assign sum_index_valid = running && op == OP_SUM;
  assign sum_index       = count_inner;

  // MAC control follows the count by the two fetch stages and the read
  // latency of four cycles
  localparam int CONTROL_DELAY = 6;
  localparam int CONTROL_WIDTH = 1 + 1 + 1 + 2 + 1 + 2 + TAG_WIDTH;

  logic [CONTROL_WIDTH-1:0] control_pipe [CONTROL_DELAY];
  logic                     valid_pipe   [CONTROL_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < CONTROL_DELAY; d++) begin
        valid_pipe[d] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= running;
      for (int d = 1; d < CONTROL_DELAY; d++) begin
        valid_pipe[d] <= valid_pipe[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    control_pipe[0] <= {op == OP_SUM, next_first, next_last, next_sub, next_preload,
                        count_out[1:0], next_tag};
    for (int d = 1; d < CONTROL_DELAY; d++) begin
      control_pipe[d] <= control_pipe[d-1];
    end
  end

  assign mac_valid = valid_pipe[CONTROL_DELAY-1];
  assign {mac_weighted, mac_first, mac_last, mac_sub, mac_preload, mac_preload_lane, mac_tag}
    = control_pipe[CONTROL_DELAY-1];

  // ------------------------------------------------------------------------
  // Layer schedule
  // ------------------------------------------------------------------------

  logic [4:0] layer_merges;
  logic [6:0] merge_candidates;
  logic [7:0] merged_tokens;

  always_comb begin
    merge_candidates = 7'((layer_tokens - 8'd1) >> 1);
    if (7'(cfg.merge) < merge_candidates) begin
      layer_merges = cfg.merge;
    end else begin
      layer_merges = 5'(merge_candidates);
    end
    merged_tokens = layer_tokens - 8'(merge_count);
  end

  // Last indices of the loops and the size of the next MLP group, kept
  // beside their counts
  logic [6:0] group_step;

  always_ff @(posedge clk) begin
    group_step  <= 7'(group_base) + ((group + 3'd1) < 3'(group_extra) ? 7'd1 : 7'd0);
    pair_final  <= 6'(pairs - 7'd1);
    token_final <= layer_tokens - 8'd1;
    group_final <= 6'(group_end - 7'd1);
  end

  // Groups of near-equal pair counts for the MLP
  logic [6:0] mlp_pairs;
  logic [2:0] mlp_groups;
  logic [5:0] base_pairs;

  logic [6:0] size_pairs;
  logic [2:0] size_groups;
  logic [5:0] size_base;

  always_ff @(posedge clk) begin
    size_pairs  <= mlp_pairs;
    size_groups <= mlp_groups;
    size_base   <= base_pairs;
  end

  always_comb begin
    mlp_pairs  = 7'((9'(mlp_tokens) + 9'd1) >> 1);
    mlp_groups = 3'((9'(mlp_tokens) + 9'd31) >> 5);
    case (mlp_groups)
      3'd1:    base_pairs = 6'(mlp_pairs);
      3'd2:    base_pairs = 6'(mlp_pairs >> 1);
      3'd3:    base_pairs = 6'(mlp_pairs / 7'd3);
      default: base_pairs = 6'(mlp_pairs >> 2);
    endcase
  end

  // Engine start parameters for the step of the current state
  always_comb begin
    engine_op         = OP_QKV;
    engine_pair_first = '0;
    engine_pair_last  = pair_final;
    engine_out_last   = 8'd63;
    engine_inner_last = 7'd11;
    engine_sub_last   = 2'(SUBS - 1);
    engine_tokens     = layer_tokens;
    case (state)
      ST_SCORE: begin
        engine_op         = OP_SCORE;
        engine_pair_first = pair;
        engine_pair_last  = pair;
        engine_out_last   = token_final;
        engine_inner_last = 7'd3;
      end
      ST_SUM: begin
        engine_op         = OP_SUM;
        engine_pair_first = pair;
        engine_pair_last  = pair;
        engine_out_last   = 8'(4 * SUBS - 1);
        engine_inner_last = token_final[6:0];
        engine_sub_last   = 2'd0;
      end
      default: begin
        case (slice)
          SLICE_O: begin
            engine_op         = OP_OUT;
            engine_out_last   = 8'd191;
            engine_inner_last = 7'd3;
          end
          SLICE_FC1: begin
            engine_op         = OP_FC1;
            engine_pair_first = group_begin[5:0];
            engine_pair_last  = group_final;
            engine_tokens     = mlp_tokens;
          end
          SLICE_FC2: begin
            engine_op         = OP_FC2;
            engine_pair_first = group_begin[5:0];
            engine_pair_last  = group_final;
            engine_tokens     = mlp_tokens;
          end
          default: begin
            engine_op = OP_QKV;
          end
        endcase
      end
    endcase
  end

  logic slice_ready;

  // The slice buffer is freed as its last results drain, in the same cycle
  // as the step advances, so the next slice never starts on it.
  assign release_buffer = state == ST_SLICE && engine_done;

  assign slice_ready = buffer_full[use_buffer];

  always_comb begin
    engine_start = 1'b0;
    if (!step_started && !running && drain_count == '0) begin
      case (state)
        ST_SLICE:          engine_start = slice_ready;
        ST_SCORE, ST_SUM:  engine_start = 1'b1;
        default:           engine_start = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= ST_IDLE;
      slice          <= SLICE_K;
      step_started   <= 1'b0;
      sts_busy       <= 1'b0;
      residual_set   <= 1'b0;
      in_mlp         <= 1'b0;
      layer          <= '0;
      layer_tokens   <= '0;
      mlp_tokens     <= '0;
      pairs          <= '0;
      pair           <= '0;
      head           <= '0;
      fc1_index      <= '0;
      fc2_block      <= '0;
      fc2_quarter    <= '0;
      group          <= '0;
      group_count    <= '0;
      group_base     <= '0;
      group_extra    <= '0;
      group_begin    <= '0;
      group_end      <= '0;
      merge_count    <= '0;
      frame_start    <= 1'b0;
      layer_start    <= 1'b0;
      keys_done      <= 1'b0;
      working_free   <= 1'b0;
      attention_done <= 1'b0;
      copy_start     <= 1'b0;
      norm_start     <= 1'b0;
      softmax_start  <= 1'b0;
      drain_start    <= 1'b0;
      cfg            <= '0;
    end else begin
      frame_start    <= 1'b0;
      layer_start    <= 1'b0;
      keys_done      <= 1'b0;
      working_free   <= 1'b0;
      attention_done <= 1'b0;
      copy_start     <= 1'b0;
      norm_start     <= 1'b0;
      softmax_start  <= 1'b0;
      drain_start    <= 1'b0;
      if (engine_start) begin
        step_started <= 1'b1;
      end

      case (state)
        ST_IDLE: begin
          if (cfg_valid) begin
            cfg         <= unpack_cfg(bus_data);
            sts_busy    <= 1'b1;
            frame_start <= 1'b1;
            state       <= ST_INIT;
          end
        end

        ST_INIT: begin
          if (init_done && !frame_start) begin
            layer        <= '0;
            layer_tokens <= cfg.tokens;
            state        <= ST_LAYER;
          end
        end

        ST_LAYER: begin
          merge_count <= layer_merges;
          pairs       <= 7'((9'(layer_tokens) + 9'd1) >> 1);
          in_mlp      <= 1'b0;
          head        <= '0;
          layer_start <= 1'b1;
          norm_start  <= 1'b1;
          state       <= ST_NORM1;
        end

        ST_NORM1: begin
          if (norm_done) begin
            slice        <= SLICE_K;
            step_started <= 1'b0;
            state        <= ST_SLICE;
          end
        end

        ST_SLICE: begin
          if (engine_done) begin
            step_started   <= 1'b0;
            case (slice)
              SLICE_K: begin
                keys_done <= head == 2'd2;
                slice     <= SLICE_V;
              end
              SLICE_V: begin
                slice <= SLICE_Q;
              end
              SLICE_Q: begin
                working_free <= head == 2'd2;
                pair         <= '0;
                state        <= ST_SCORE;
              end
              SLICE_O: begin
                if (head == 2'd2) begin
                  state <= ST_MERGE;
                end else begin
                  head  <= head + 2'd1;
                  slice <= SLICE_K;
                end
              end
              SLICE_FC1: begin
                if (fc1_index == 4'd11) begin
                  slice       <= SLICE_FC2;
                  fc2_block   <= '0;
                  fc2_quarter <= '0;
                end else begin
                  fc1_index <= fc1_index + 4'd1;
                end
              end
              default: begin
                fc2_quarter <= fc2_quarter + 2'd1;
                if (fc2_quarter == 2'd3) begin
                  fc2_block <= fc2_block + 2'd1;
                  if (fc2_block == 2'd2) begin
                    group       <= group + 3'd1;
                    group_begin <= group_end;
                    state       <= ST_NORM2;
                    if (group + 3'd1 == group_count) begin
                      state <= ST_LAYER;
                      layer <= layer + 4'd1;
                      layer_tokens <= mlp_tokens;
                      if (layer + 4'd1 == cfg.layers) begin
                        drain_start <= 1'b1;
                        state       <= ST_DRAIN;
                      end
                    end else begin
                      group_end  <= group_end + group_step;
                      norm_start <= 1'b1;
                    end
                  end
                end
              end
            endcase
          end
        end

        ST_SCORE: begin
          if (engine_done) begin
            step_started  <= 1'b0;
            softmax_start <= 1'b1;
            state         <= ST_SOFTMAX;
          end
        end

        ST_SOFTMAX: begin
          if (softmax_done) begin
            state <= ST_SUM;
          end
        end

        ST_SUM: begin
          if (engine_done) begin
            step_started <= 1'b0;
            if (7'(pair) + 7'd1 == pairs) begin
              attention_done <= head == 2'd2;
              slice          <= SLICE_O;
              state          <= ST_SLICE;
            end else begin
              pair  <= pair + 6'd1;
              state <= ST_SCORE;
            end
          end
        end

        ST_MERGE: begin
          if (merge_ready) begin
            copy_start <= 1'b1;
            state      <= ST_COPY;
          end
        end

        ST_COPY: begin
          if (copy_done) begin
            residual_set <= ~residual_set;
            mlp_tokens   <= merged_tokens;
            in_mlp       <= 1'b1;
            state        <= ST_SIZES;
          end
        end

        // The group sizes of the merged token count are registered here
        ST_SIZES: begin
          state <= ST_GROUPS;
        end

        ST_GROUPS: begin
          group_count <= size_groups;
          group_base  <= size_base;
          group_extra <= 6'(size_pairs - 7'(size_base) * 7'(size_groups));
          group       <= '0;
          group_begin <= '0;
          group_end   <= 7'(size_base)
                       + ((size_pairs - 7'(size_base) * 7'(size_groups)) != 7'd0 ? 7'd1 : 7'd0);
          norm_start  <= 1'b1;
          state       <= ST_NORM2;
        end

        ST_NORM2: begin
          if (norm_done) begin
            slice        <= SLICE_FC1;
            fc1_index    <= '0;
            step_started <= 1'b0;
            state        <= ST_SLICE;
          end
        end

        ST_DRAIN: begin
          if (drain_done) begin
            sts_busy <= 1'b0;
            state    <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Outputs to the other units
  // ------------------------------------------------------------------------

  assign last_head      = head == 2'd2;
  assign engine_owns_ks = in_mlp;
  assign stream_owns_im = state == ST_INIT || state == ST_COPY;
  assign tokens         = layer_tokens;
  assign final_tokens   = layer_tokens;
  assign softmax_rows   = {{1'b0, pair, 1'b1} < layer_tokens, 1'b1};
  assign softmax_pair   = pair;

  // Norm token range: the whole layer, or the tokens of one MLP group
  always_comb begin
    if (in_mlp) begin
      norm_first = {group_begin, 1'b0};
      norm_end   = ({group_end, 1'b0} < mlp_tokens) ? {group_end, 1'b0} : mlp_tokens;
    end else begin
      norm_first = '0;
      norm_end   = layer_tokens;
    end
  end

  // The shift is registered: a step's results drain before its state
  // changes, and the next step's first results come many cycles later.
  always_ff @(posedge clk) begin
    case (state)
      ST_SCORE, ST_SOFTMAX: requant_shift <= cfg.shift_score;
      default: begin
        case (slice)
          SLICE_K:   requant_shift <= cfg.shift_k;
          SLICE_V:   requant_shift <= cfg.shift_v;
          SLICE_Q:   requant_shift <= cfg.shift_q;
          SLICE_O:   requant_shift <= cfg.shift_o;
          SLICE_FC1: requant_shift <= cfg.shift_fc1;
          default:   requant_shift <= cfg.shift_fc2;
        endcase
      end
    endcase
  end

endmodule
