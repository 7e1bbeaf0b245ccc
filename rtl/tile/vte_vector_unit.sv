// ==========================================================================
// vte_vector_unit.sv
// Requantization, LayerNorm, softmax, residual add and copy
// ==========================================================================

module vte_vector_unit
  import vte_tile_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Sequencer
  input  logic [4:0]              requant_shift,
  input  logic [1:0]              head,
  input  logic                    residual_set,
  input  logic [7:0]              tokens,
  input  logic [7:0]              final_tokens,
  input  logic                    norm_start,
  input  logic [7:0]              norm_first,
  input  logic [7:0]              norm_end,
  output logic                    norm_done,
  input  logic                    softmax_start,
  input  logic [1:0]              softmax_rows,
  input  logic [5:0]              softmax_pair,
  output logic                    softmax_done,
  input  logic                    drain_start,
  output logic                    drain_done,
  input  logic                    sum_index_valid,
  input  logic [6:0]              sum_index,

  // MAC array
  input  logic                    dot_valid,
  input  logic [TAG_WIDTH-1:0]    dot_tag,
  input  logic signed [31:0]      dot_result [2],
  input  logic                    sum_valid,
  input  logic [TAG_WIDTH-1:0]    sum_tag,
  input  logic signed [23:0]      sum_result [2][LANES],
  output logic [7:0]              row_scalar [2],

  // Token banks, requested from registers with the banks decoded
  output logic [1:0]              rd_ce,
  output logic [3:0]              rd_code,
  output logic [BANKS-1:0]        rd_banks,
  output logic [7:0]              rd_addr,
  input  logic [127:0]            rdata [2],
  output logic [BANKS-1:0]        wr_banks,
  output logic [7:0]              wr_addr,
  output logic [127:0]            wdata [2],

  // Merge unit
  output logic                    k_valid,
  output logic [1:0]              k_head,
  output logic [6:0]              k_token,
  output logic [1:0]              k_word,
  output logic [127:0]            k_data,
  output logic                    prob_valid,
  input  logic                    prob_ready,
  output logic                    prob_row,
  output logic [6:0]              prob_index,
  output logic [6:0]              prob_value,

  // Copy commands of the token stream
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [1:0]              cmd_op,
  input  logic [6:0]              cmd_token,
  input  logic [3:0]              cmd_word,
  input  logic [7:0]              cmd_size_a,
  input  logic [7:0]              cmd_size_b,
  input  logic [16:0]             cmd_weight,

  // Results
  input  logic                    res_credit,
  output logic                    res_valid,
  output logic [31:0]             res_data,
  output logic                    res_last
);

  // Read data is in the network register five cycles after the cycle that
  // decides the request, since the request itself is registered here
  localparam int READ_LATENCY = 5;

  // Dot products fit 25 bits (see the MAC array)
  localparam int DOT_BITS = 25;

  function automatic logic signed [7:0] saturate8(input logic signed [35:0] value);
    logic signed [7:0] result;
    if (value > 36'sd127) begin
      result = 8'sd127;
    end else if (value < -36'sd128) begin
      result = -8'sd128;
    end else begin
      result = value[7:0];
    end
    return result;
  endfunction

  function automatic logic [15:0] exp_value(input logic [7:0] distance);
    logic [15:0] mantissa;
    case (distance[2:0])
      3'd0: mantissa = 16'd32768;
      3'd1: mantissa = 16'd30048;
      3'd2: mantissa = 16'd27554;
      3'd3: mantissa = 16'd25268;
      3'd4: mantissa = 16'd23170;
      3'd5: mantissa = 16'd21247;
      3'd6: mantissa = 16'd19484;
      default: mantissa = 16'd17867;
    endcase
    return mantissa >> distance[7:3];
  endfunction

  function automatic logic [3:0] word_bank(input logic [3:0] word);
    return word % 4'd3;
  endfunction

  function automatic logic [7:0] word_addr(input logic [6:0] token, input logic [3:0] word);
    return {token[6:1], 2'b00} + 8'(word / 4'd3);
  endfunction

  function automatic logic [BANKS-1:0] pair_banks(input logic [1:0] ce, input logic [3:0] code);
    logic [BANKS-1:0] banks;
    for (int b = 0; b < BANKS; b++) begin
      banks[b] = (ce[0] && pair_bank(code, 1'b0) == 5'(b)) || (ce[1] && pair_bank(code, 1'b1) == 5'(b));
    end
    return banks;
  endfunction

  // Bank of word w of a token of the given set and parity
  function automatic logic [BANKS-1:0] token_banks(input logic set, input logic parity,
                                                   input logic [3:0] word);
    return BANKS'(1) << (6 * set + 3 * parity + 32'(word % 4'd3));
  endfunction

  function automatic logic residual_kind(input result_tag_t tag);
    return tag.kind == KIND_OUT || tag.kind == KIND_FC2;
  endfunction

  logic [3:0] residual_code;

  assign residual_code = residual_set ? CODE_SET1 : CODE_SET0;

  // ========================================================================
  // Dot results: requantize, gather into words, write
  // ========================================================================

  result_tag_t                result_tag;
  logic                       r1_valid;
  result_tag_t                r1_tag;
  logic signed [DOT_BITS:0]   r1_value [2];
  logic                       r2_valid;
  result_tag_t                r2_tag;
  logic signed [DOT_BITS-1:0] r2_value [2];

  assign result_tag = result_tag_t'(dot_tag);

  // Stage 1: shift by S - 1, so that stage 2 rounds with one increment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= dot_valid;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_tag <= result_tag;
    for (int r = 0; r < 2; r++) begin
      if (result_tag.kind == KIND_PARTIAL) begin
        r1_value[r] <= (DOT_BITS+1)'(signed'(dot_result[r][DOT_BITS-1:0]));
      end else if (requant_shift == 5'd0) begin
        r1_value[r] <= {dot_result[r][DOT_BITS-1:0], 1'b0};
      end else begin
        r1_value[r] <= (DOT_BITS+1)'(signed'(dot_result[r][DOT_BITS-1:0])) >>> (requant_shift - 5'd1);
      end
    end
  end

  // Stage 2: round and saturate
  logic signed [DOT_BITS+1:0] rounded [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rounded[r] = ((DOT_BITS+2)'(r1_value[r]) + 1) >>> 1;
    end
  end

  always_ff @(posedge clk) begin
    r2_tag <= r1_tag;
    for (int r = 0; r < 2; r++) begin
      if (r1_tag.kind == KIND_PARTIAL) begin
        r2_value[r] <= r1_value[r][DOT_BITS-1:0];
      end else begin
        r2_value[r] <= DOT_BITS'(saturate8(36'(rounded[r])));
      end
    end
  end

  // Stage 3: GELU, score buffer or word gather
  logic [7:0] gelu_value [2];
  logic [7:0] result_byte [2];

  for (genvar r = 0; r < 2; r++) begin : g_gelu
    vte_gelu_table u_gelu (
      .value (r2_value[r][7:0]),
      .gelu  (gelu_value[r])
    );
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      result_byte[r] = r2_tag.kind == KIND_FC1 ? gelu_value[r] : r2_value[r][7:0];
    end
  end

  // Weighted sums: rounding by 7 and saturation in one stage
  result_tag_t       sum_result_tag;
  logic signed [7:0] sum_byte [2][LANES];

  assign sum_result_tag = result_tag_t'(sum_tag);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < LANES; l++) begin
        sum_byte[r][l] = saturate8(36'((25'(sum_result[r][l]) + 25'sd64) >>> 7));
      end
    end
  end

  // Word completion: a residual word takes the sum with its residual one
  // cycle after its last element, then is written the cycle after that
  logic        write_pending;
  result_tag_t write_tag;
  logic        snoop_pending;
  logic        result_word_done;
  result_tag_t result_word_tag;
  logic        residual_load;

  assign result_word_done = (r2_valid && r2_tag.kind != KIND_SCORE && r2_tag.word_last)
                         || (sum_valid && sum_result_tag.word_last);
  assign result_word_tag  = sum_valid ? sum_result_tag : r2_tag;
  assign residual_load    = write_pending && residual_kind(write_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= result_word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      write_tag <= sum_result_tag;
    end else if (r2_valid) begin
      write_tag <= r2_tag;
    end
  end

  // Residual add with saturation
  logic [127:0] residual_sum [2];
  logic [127:0] gather [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 16; c++) begin
        residual_sum[r][8*c +: 8] = saturate8(36'(signed'(rdata[r][8*c +: 8]))
                                            + 36'(signed'(gather[r][8*c +: 8])));
      end
    end
  end

  // Residual words are read when their first element leaves the MAC array
  logic residual_prefetch;

  assign residual_prefetch = r1_valid && r1_tag.word_first && residual_kind(r1_tag);

  // Key snoop: even token in the write cycle, odd token one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_pending <= 1'b0;
    end else begin
      snoop_pending <= write_pending && write_tag.kind == KIND_QKV && write_tag.code == CODE_K
                    && write_tag.rows[1];
    end
  end

  always_comb begin
    k_head  = head;
    k_word  = write_tag.addr[1:0];
    k_valid = 1'b0;
    k_token = {write_tag.addr[7:2], 1'b0};
    k_data  = gather[0];
    if (write_pending && write_tag.kind == KIND_QKV && write_tag.code == CODE_K) begin
      k_valid = write_tag.rows[0];
    end else if (snoop_pending) begin
      k_valid = 1'b1;
      k_token = {write_tag.addr[7:2], 1'b1};
      k_data  = gather[1];
    end
  end

  // ========================================================================
  // Softmax
  // ========================================================================

  // Score rows, one clock gate per entry
  logic [7:0] score_row [2][128];
  logic [7:0] row_max [2];
  logic       score_write;

  assign score_write = r2_valid && r2_tag.kind == KIND_SCORE;

  for (genvar r = 0; r < 2; r++) begin : g_score_row
    for (genvar e = 0; e < 128; e++) begin : g_entry
      logic       entry_clk;
      logic       entry_write;
      logic [7:0] entry_q;

      assign entry_write = score_write && r2_tag.rows[r] && r2_tag.position == 7'(e);

      vte_clk_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= r2_value[r][7:0];
      end

      assign score_row[r][e] = entry_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (score_write && r2_tag.rows[r]) begin
        if (r2_tag.word_first || signed'(r2_value[r][7:0]) > signed'(row_max[r])) begin
          row_max[r] <= r2_value[r][7:0];
        end
      end
    end
  end

  // Exponent sum pass: the probability pipeline's score pick and exponent
  // take one key a cycle over the layer's tokens, since no probability is
  // formed while the sums are taken.
  typedef enum logic [2:0] {
    SM_IDLE,
    SM_SUM,
    SM_DIVIDE,
    SM_ISSUE,
    SM_WAIT,
    SM_SEND
  } softmax_state_t;

  softmax_state_t softmax_state;
  logic           sum_issue;
  logic [2:0]     sum_pipe;
  logic [22:0]    exp_sum [2];
  logic [16:0]    reciprocal [2];
  logic           divide_start;
  logic           divide_second;
  logic           divide_done;
  logic [31:0]    divide_quotient;
  logic           emit_class_row;
  logic [1:0]     emit_rows;
  logic [5:0]     emit_pair;
  logic           emit_row_phase;
  logic [6:0]     emit_index;
  logic           emit_lane;
  logic [2:0]     emit_wait;
  logic [15:0]    prob_exp [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_pipe <= '0;
    end else begin
      sum_pipe <= {sum_pipe[1:0], softmax_state == SM_SUM && sum_issue};
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (softmax_start) begin
        exp_sum[r] <= '0;
      end else if (sum_pipe[2]) begin
        exp_sum[r] <= exp_sum[r] + 23'(prob_exp[r]);
      end
    end
  end

  // Probability pipeline: index, score pick, distance and exponent, partial
  // products, product, clamp. The index comes from the fetch counter two
  // cycles ahead of the fetch, so the probability meets the V word at the
  // MAC array. The index is kept once per half row to bound its fanout.
  logic [6:0]  prob_index_q [2][2];
  logic [7:0]  prob_pick [2];
  logic [7:0]  prob_score [2];
  logic [15:0] prob_exp_q [2];
  logic [19:0] prob_part [2][4];
  logic        prob_whole [2];
  logic [31:0] prob_product [2];
  logic [7:0]  prob_top [2];
  logic [7:0]  prob_out [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (prob_index_q[r][1][6]) begin
        prob_pick[r] = score_row[r][64 + prob_index_q[r][1][5:0]];
      end else begin
        prob_pick[r] = score_row[r][{1'b0, prob_index_q[r][0][5:0]}];
      end
      if (prob_whole[r]) begin
        prob_product[r] = {prob_exp_q[r], 16'd0};
      end else begin
        prob_product[r] = 32'(prob_part[r][0]) + (32'(prob_part[r][1]) << 4)
                        + (32'(prob_part[r][2]) << 8) + (32'(prob_part[r][3]) << 12);
      end
    end
  end

  // A row's exponent sum is at least 2^15, from its maximum, so the
  // reciprocal is at most 2^16, and where its bit 16 is set the others are
  // clear. The product is at most 2^31, so its top byte is at most 128.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int h = 0; h < 2; h++) begin
        prob_index_q[r][h] <= sum_index_valid ? sum_index : emit_index;
      end
      prob_score[r]    <= prob_pick[r];
      prob_exp[r]      <= exp_value(row_max[r] - prob_score[r]);
      for (int k = 0; k < 4; k++) begin
        prob_part[r][k] <= prob_exp[r] * reciprocal[r][4*k +: 4];
      end
      prob_whole[r]   <= reciprocal[r][16];
      prob_exp_q[r]   <= prob_exp[r];
      prob_top[r]     <= prob_product[r][31:24];
      prob_out[r]     <= prob_top[r][7] ? 8'd127 : prob_top[r];
    end
  end

  assign row_scalar = prob_out;

  // Softmax control
  logic emit_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      softmax_state  <= SM_IDLE;
      softmax_done   <= 1'b0;
      divide_start   <= 1'b0;
      divide_second  <= 1'b0;
      sum_issue      <= 1'b0;
      emit_index     <= '0;
      emit_lane      <= 1'b0;
      emit_row_phase <= 1'b0;
      emit_wait      <= '0;
      emit_class_row <= 1'b0;
      emit_rows      <= '0;
      emit_pair      <= '0;
    end else begin
      softmax_done <= 1'b0;
      divide_start <= 1'b0;
      case (softmax_state)
        SM_IDLE: begin
          if (softmax_start) begin
            sum_issue      <= 1'b1;
            emit_index     <= '0;
            emit_class_row <= softmax_pair == '0;
            emit_rows      <= softmax_rows;
            emit_pair      <= softmax_pair;
            softmax_state  <= SM_SUM;
          end
        end
        SM_SUM: begin
          if (sum_issue) begin
            if (8'(emit_index) + 8'd1 == tokens) begin
              sum_issue <= 1'b0;
            end else begin
              emit_index <= emit_index + 7'd1;
            end
          end else if (sum_pipe == '0) begin
            divide_start  <= 1'b1;
            softmax_state <= SM_DIVIDE;
          end
        end
        // One divider takes the two rows in turn
        SM_DIVIDE: begin
          if (divide_done) begin
            if (!divide_second) begin
              divide_second <= 1'b1;
              divide_start  <= 1'b1;
            end else begin
              divide_second  <= 1'b0;
              emit_row_phase <= emit_class_row;
              emit_index     <= '0;
              emit_lane      <= 1'b0;
              softmax_state  <= SM_ISSUE;
            end
          end
        end
        SM_ISSUE: begin
          emit_wait     <= 3'd6;
          softmax_state <= SM_WAIT;
        end
        SM_WAIT: begin
          emit_wait <= emit_wait - 3'd1;
          if (emit_wait == 3'd1) begin
            softmax_state <= SM_SEND;
          end
        end
        default: begin
          if (prob_ready) begin
            softmax_state <= SM_ISSUE;
            if (emit_row_phase) begin
              if (8'(emit_index) + 8'd1 == tokens) begin
                emit_row_phase <= 1'b0;
                emit_index     <= '0;
              end else begin
                emit_index <= emit_index + 7'd1;
              end
            end else if (emit_next) begin
              emit_lane <= 1'b1;
            end else begin
              softmax_done  <= 1'b1;
              softmax_state <= SM_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign emit_next  = !emit_lane && emit_rows[1];
  assign prob_valid = softmax_state == SM_SEND;
  assign prob_row   = emit_row_phase;
  assign prob_index = emit_row_phase ? emit_index : {emit_pair, emit_lane};
  assign prob_value = emit_row_phase ? prob_out[0][6:0] : prob_out[emit_lane][6:0];

  // ========================================================================
  // LayerNorm
  // ========================================================================

  // Both passes take four channels a cycle through the same multipliers and
  // spend four cycles on a word. Pass one squares the channels and sums the
  // channels and squares. Pass two forms (192*x - s1)*m as 192*(x*m) - s1*m,
  // with the rounding constant folded into the offset s1*m.
  localparam int NORM_LANES  = 4;
  localparam int NORM_STAGES = 3;
  localparam int PASS_DRAIN  = READ_LATENCY + NORM_STAGES;

  typedef enum logic [3:0] {
    LN_IDLE,
    LN_FIRST,
    LN_SQUARE,
    LN_VARIANCE,
    LN_ROOT,
    LN_DIVIDE,
    LN_OFFSET,
    LN_BIAS,
    LN_SECOND,
    LN_FINISH,
    LN_DONE
  } norm_state_t;

  norm_state_t        norm_state;
  logic [7:0]         norm_token;
  logic [7:0]         norm_last;
  logic [3:0]         norm_word;
  logic [1:0]         norm_sub;
  logic [3:0]         norm_wait;
  logic               norm_second;
  logic               norm_issue;
  logic               norm_read;
  logic               norm_parity;
  logic signed [15:0] sum1;
  logic [21:0]        sum2;
  logic [29:0]        variance;
  logic               root_start;
  logic               root_done;
  logic [14:0]        root_value;
  logic [14:0]        deviation;
  logic [3:0]         deviation_bits;
  logic [21:0]        norm_dividend;
  logic [7:0]         scale;
  logic [4:0]         norm_shift;
  logic signed [25:0] norm_bias;
  logic               norm_divide_start;

  assign norm_parity = norm_token[0];
  assign norm_issue  = (norm_state == LN_FIRST || norm_state == LN_SECOND) && norm_wait == '0;
  assign norm_read   = norm_issue && norm_sub == '0;

  logic [7:0] read_bytes [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      read_bytes[c] = rdata[norm_parity][8*c +: 8];
    end
  end

  // Element pipeline: channel select, product, sums or offset, accumulate
  // or shift and saturate
  logic                    element_valid [NORM_STAGES+1];
  logic [3:0]              element_word  [NORM_STAGES];
  logic [1:0]              element_sub   [NORM_STAGES];
  logic [READ_LATENCY-1:0] issue_pipe;
  logic [3:0]              issue_word [READ_LATENCY];
  logic [1:0]              issue_sub  [READ_LATENCY];
  logic signed [7:0]       norm_byte    [NORM_LANES];
  logic signed [8:0]       norm_factor  [NORM_LANES];
  logic signed [16:0]      norm_product [NORM_LANES];
  logic signed [9:0]       byte_sum;
  logic signed [9:0]       byte_sum_q;
  logic [15:0]             square_pair  [2];
  logic [16:0]             square_sum;
  logic signed [25:0]      norm_scaled  [NORM_LANES];
  logic [7:0]              norm_out     [NORM_LANES];
  logic                    norm_write;
  logic                    norm_clk;
  logic                    norm_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pipe <= '0;
      for (int e = 0; e <= NORM_STAGES; e++) begin
        element_valid[e] <= 1'b0;
      end
    end else begin
      issue_pipe       <= {issue_pipe[READ_LATENCY-2:0], norm_issue};
      element_valid[0] <= issue_pipe[READ_LATENCY-1];
      for (int e = 1; e <= NORM_STAGES; e++) begin
        element_valid[e] <= element_valid[e-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_word[0] <= norm_word;
    issue_sub[0]  <= norm_sub;
    for (int d = 1; d < READ_LATENCY; d++) begin
      issue_word[d] <= issue_word[d-1];
      issue_sub[d]  <= issue_sub[d-1];
    end
  end

  assign norm_active = issue_pipe[READ_LATENCY-1] | element_valid[0] | element_valid[1]
                     | element_valid[2];

  vte_clk_gate u_norm_gate (
    .clk         (clk),
    .enable      (norm_active),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_comb begin
    byte_sum = '0;
    for (int l = 0; l < NORM_LANES; l++) begin
      byte_sum = byte_sum + 10'(norm_byte[l]);
    end
  end

  always_ff @(posedge norm_clk) begin
    element_word[0] <= issue_word[READ_LATENCY-1];
    element_sub[0]  <= issue_sub[READ_LATENCY-1];
    for (int e = 1; e < NORM_STAGES; e++) begin
      element_word[e] <= element_word[e-1];
      element_sub[e]  <= element_sub[e-1];
    end
    for (int l = 0; l < NORM_LANES; l++) begin
      norm_byte[l]    <= signed'(read_bytes[NORM_LANES * issue_sub[READ_LATENCY-1] + l]);
      norm_factor[l]  <= norm_second ? signed'({1'b0, scale})
                                     : signed'(9'(signed'(read_bytes[NORM_LANES * issue_sub[READ_LATENCY-1] + l])));
      norm_product[l] <= norm_byte[l] * norm_factor[l];
      norm_scaled[l]  <= (26'(norm_product[l]) <<< 7) + (26'(norm_product[l]) <<< 6) - norm_bias;
    end
    byte_sum_q     <= byte_sum;
    square_pair[0] <= 16'(norm_product[0]) + 16'(norm_product[1]);
    square_pair[1] <= 16'(norm_product[2]) + 16'(norm_product[3]);
    square_sum     <= 17'(square_pair[0]) + 17'(square_pair[1]);
  end

  always_comb begin
    for (int l = 0; l < NORM_LANES; l++) begin
      norm_out[l] = saturate8(36'(norm_scaled[l] >>> norm_shift));
    end
  end

  always_ff @(posedge clk) begin
    if (norm_state == LN_IDLE || norm_state == LN_FINISH) begin
      sum1 <= '0;
      sum2 <= '0;
    end else if (!norm_second) begin
      if (element_valid[NORM_STAGES-2]) begin
        sum1 <= sum1 + 16'(byte_sum_q);
      end
      if (element_valid[NORM_STAGES]) begin
        sum2 <= sum2 + 22'(square_sum);
      end
    end
  end

  // Output bytes enter the gather register of the token's parity; the word
  // is written in the cycle after its last four bytes
  logic norm_byte_write;

  assign norm_byte_write = element_valid[NORM_STAGES-1] && norm_second;
  assign norm_write      = norm_byte_write && element_sub[NORM_STAGES-1] == 2'd3;

  // Serial multiplier: the square of s1 over sixteen cycles, then |s1|*m
  // over eight
  logic [29:0] mul_product;
  logic [29:0] mul_multiplicand;
  logic [15:0] mul_multiplier;
  logic [4:0]  mul_count;
  logic [15:0] sum1_magnitude;
  logic        mul_step;

  assign sum1_magnitude = sum1[15] ? 16'(-sum1) : 16'(sum1);
  assign mul_step       = norm_state == LN_SQUARE || norm_state == LN_OFFSET;

  always_ff @(posedge clk) begin
    if (norm_state == LN_FIRST || (norm_state == LN_DIVIDE && divide_done)) begin
      mul_product      <= '0;
      mul_multiplicand <= 30'(sum1_magnitude);
      mul_multiplier   <= norm_state == LN_FIRST ? sum1_magnitude : 16'(divide_quotient[7:0]);
      mul_count        <= norm_state == LN_FIRST ? 5'd16 : 5'd8;
    end else if (mul_step) begin
      if (mul_multiplier[0]) begin
        mul_product <= mul_product + mul_multiplicand;
      end
      mul_multiplicand <= mul_multiplicand << 1;
      mul_multiplier   <= mul_multiplier >> 1;
      mul_count        <= mul_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_state == LN_VARIANCE) begin
      variance <= 30'(({8'b0, sum2} << 7) + ({8'b0, sum2} << 6)) - mul_product;
    end
  end

  vte_serial_isqrt #(
    .ROOT_BITS (15)
  ) u_isqrt (
    .clk   (clk),
    .rst_n (rst_n),
    .start (root_start),
    .value (variance),
    .done  (root_done),
    .root  (root_value)
  );

  // The scale's dividend 2^(k+7) - 1 is the deviation with every bit below
  // its top bit set, followed by seven ones
  logic [14:0] deviation_mask;

  always_comb begin
    deviation_mask = 15'd1;
    for (int b = 0; b < 15; b++) begin
      deviation_mask = deviation_mask | (root_value >> b);
    end
  end

  always_ff @(posedge clk) begin
    if (root_done) begin
      deviation      <= root_value == '0 ? 15'd1 : root_value;
      norm_dividend  <= {deviation_mask, 7'h7f};
      deviation_bits <= 4'd1;
      for (int b = 0; b < 15; b++) begin
        if (root_value[b]) begin
          deviation_bits <= 4'(b + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_state        <= LN_IDLE;
      norm_token        <= '0;
      norm_last         <= '0;
      norm_word         <= '0;
      norm_sub          <= '0;
      norm_wait         <= '0;
      norm_second       <= 1'b0;
      norm_done         <= 1'b0;
      root_start        <= 1'b0;
      norm_divide_start <= 1'b0;
      scale             <= '0;
      norm_shift        <= '0;
      norm_bias         <= '0;
    end else begin
      norm_done         <= 1'b0;
      root_start        <= 1'b0;
      norm_divide_start <= 1'b0;
      case (norm_state)
        LN_IDLE: begin
          if (norm_start) begin
            norm_token  <= norm_first;
            norm_last   <= norm_end;
            norm_word   <= '0;
            norm_sub    <= '0;
            norm_wait   <= '0;
            norm_second <= 1'b0;
            norm_state  <= norm_first < norm_end ? LN_FIRST : LN_DONE;
          end
        end
        LN_FIRST, LN_SECOND: begin
          if (norm_wait != '0) begin
            norm_wait <= norm_wait - 4'd1;
            if (norm_wait == 4'd1) begin
              norm_state <= norm_second ? LN_FINISH : LN_SQUARE;
            end
          end else begin
            norm_sub <= norm_sub + 2'd1;
            if (norm_sub == 2'd3) begin
              if (norm_word == 4'd11) begin
                norm_word <= '0;
                norm_wait <= 4'(PASS_DRAIN + 1);
              end else begin
                norm_word <= norm_word + 4'd1;
              end
            end
          end
        end
        LN_SQUARE: begin
          if (mul_count == 5'd1) begin
            norm_state <= LN_VARIANCE;
          end
        end
        LN_VARIANCE: begin
          root_start <= 1'b1;
          norm_state <= LN_ROOT;
        end
        LN_ROOT: begin
          if (root_done) begin
            norm_divide_start <= 1'b1;
            norm_state        <= LN_DIVIDE;
          end
        end
        LN_DIVIDE: begin
          if (divide_done) begin
            scale      <= divide_quotient[7:0];
            norm_state <= LN_OFFSET;
          end
        end
        LN_OFFSET: begin
          if (mul_count == 5'd1) begin
            norm_state <= LN_BIAS;
          end
        end
        LN_BIAS: begin
          norm_bias   <= (sum1[15] ? -26'(mul_product) : 26'(mul_product))
                       - (26'd1 << (5'(deviation_bits) + 5'd1));
          norm_shift  <= 5'(deviation_bits) + 5'd2;
          norm_second <= 1'b1;
          norm_state  <= LN_SECOND;
        end
        LN_FINISH: begin
          norm_second <= 1'b0;
          if (norm_token + 8'd1 == norm_last) begin
            norm_state <= LN_DONE;
          end else begin
            norm_token <= norm_token + 8'd1;
            norm_state <= LN_FIRST;
          end
        end
        default: begin
          norm_done  <= 1'b1;
          norm_state <= LN_IDLE;
        end
      endcase
    end
  end

  // Divider: the LayerNorm scale, then the softmax reciprocals, which never
  // overlap
  logic [31:0] dividend;
  logic [22:0] divisor;

  always_comb begin
    if (norm_state == LN_ROOT || norm_state == LN_DIVIDE) begin
      dividend = 32'(norm_dividend);
      divisor  = 23'(deviation);
    end else begin
      dividend = 32'h8000_0000;
      divisor  = divide_second ? exp_sum[1] : exp_sum[0];
    end
  end

  vte_serial_divider #(
    .WIDTH         (32),
    .DIVISOR_WIDTH (23)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start | norm_divide_start),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  always_ff @(posedge clk) begin
    if (softmax_state == SM_DIVIDE && divide_done) begin
      if (divide_second) begin
        reciprocal[1] <= divide_quotient[16:0];
      end else begin
        reciprocal[0] <= divide_quotient[16:0];
      end
    end
  end

  // ========================================================================
  // Merge copy
  // ========================================================================

  // The accumulator of the copy is the row-0 gather register, which neither
  // results nor LayerNorm use while the copy runs. An average takes one
  // channel a cycle as a*(size_a*w) + b*(size_b*w), which equals
  // (size_a*a + size_b*b)*w. The two weight products are formed bit-serially
  // while the second word is read, and each stays at most 2^16, because the
  // weight is floor(2^16 / (size_a + size_b)).
  localparam int AVERAGE_WAIT  = 8;
  localparam int AVERAGE_STEPS = 16 + 3;

  typedef enum logic [1:0] {
    CP_IDLE,
    CP_WAIT,
    CP_AVERAGE,
    CP_STORE
  } copy_state_t;

  copy_state_t copy_state;
  logic [1:0]  copy_op;
  logic        copy_parity;
  logic [7:0]  copy_size_a;
  logic [7:0]  copy_size_b;
  logic [16:0] copy_weight;
  logic [16:0] weight_a;
  logic [16:0] weight_b;
  logic [3:0]  copy_wait;
  logic [4:0]  copy_step;
  logic [3:0]  weight_steps;
  logic        copy_read;
  logic        copy_store;
  logic        copy_load;

  assign cmd_ready  = copy_state == CP_IDLE;
  assign copy_read  = cmd_valid && cmd_ready && cmd_op != COPY_STORE;
  assign copy_store = cmd_valid && cmd_ready && cmd_op == COPY_STORE;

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
      assert (!(cmd_valid && cmd_ready && cmd_op == COPY_AVG)
              || 26'(cmd_weight) * (26'(cmd_size_a) + 26'(cmd_size_b)) <= 26'd65536)
        else $error("copy weight above 2^16 / (size_a + size_b)");
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_state <= CP_IDLE;
      copy_wait  <= '0;
      copy_step  <= '0;
      copy_load  <= 1'b0;
    end else begin
      copy_load <= copy_state == CP_WAIT && copy_wait == 4'd2 && copy_op == COPY_LOAD;
      case (copy_state)
        CP_IDLE: begin
          if (cmd_valid) begin
            copy_wait  <= cmd_op == COPY_AVG ? 4'(AVERAGE_WAIT) : 4'(READ_LATENCY);
            copy_step  <= '0;
            copy_state <= cmd_op == COPY_STORE ? CP_STORE : CP_WAIT;
          end
        end
        CP_WAIT: begin
          copy_wait <= copy_wait - 4'd1;
          if (copy_wait == 4'd1) begin
            copy_state <= copy_op == COPY_AVG ? CP_AVERAGE : CP_IDLE;
          end
        end
        CP_AVERAGE: begin
          copy_step <= copy_step + 5'd1;
          if (copy_step == 5'(AVERAGE_STEPS - 1)) begin
            copy_state <= CP_IDLE;
          end
        end
        default: begin
          copy_state <= CP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      copy_op      <= cmd_op;
      copy_parity  <= cmd_token[0];
      copy_size_a  <= cmd_size_a;
      copy_size_b  <= cmd_size_b;
      copy_weight  <= cmd_weight;
      weight_a     <= '0;
      weight_b     <= '0;
    end else if (weight_steps != '0) begin
      weight_a     <= (weight_a << 1) + (copy_size_a[7] ? copy_weight : 17'd0);
      weight_b     <= (weight_b << 1) + (copy_size_b[7] ? copy_weight : 17'd0);
      copy_size_a  <= copy_size_a << 1;
      copy_size_b  <= copy_size_b << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_steps <= '0;
    end else if (cmd_valid && cmd_ready) begin
      weight_steps <= 4'd8;
    end else if (weight_steps != '0) begin
      weight_steps <= weight_steps - 4'd1;
    end
  end

  // Channel pipeline: operand select, four partial products, sum and
  // rounding, then saturation into the accumulator
  logic               channel_valid [3];
  logic [3:0]         channel_index [3];
  logic signed [7:0]  average_a;
  logic signed [7:0]  average_b;
  logic signed [16:0] low_a;
  logic signed [17:0] high_a;
  logic signed [16:0] low_b;
  logic signed [17:0] high_b;
  logic signed [9:0]  average_level;
  logic signed [25:0] average_total;
  logic               average_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        channel_valid[s] <= 1'b0;
      end
    end else begin
      channel_valid[0] <= copy_state == CP_AVERAGE && copy_step < 5'd16;
      channel_valid[1] <= channel_valid[0];
      channel_valid[2] <= channel_valid[1];
    end
  end

  vte_clk_gate u_average_gate (
    .clk         (clk),
    .enable      ((copy_state == CP_AVERAGE && copy_step < 5'd16) | channel_valid[0] | channel_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (average_clk)
  );

  assign average_total = 26'(low_a) + 26'(low_b) + ((26'(high_a) + 26'(high_b)) <<< 8) + 26'sd32768;

  always_ff @(posedge average_clk) begin
    channel_index[0] <= copy_step[3:0];
    channel_index[1] <= channel_index[0];
    channel_index[2] <= channel_index[1];
    average_a        <= signed'(gather[0][8 * copy_step[3:0] +: 8]);
    average_b        <= signed'(rdata[copy_parity][8 * copy_step[3:0] +: 8]);
    low_a            <= average_a * signed'({1'b0, weight_a[7:0]});
    high_a           <= average_a * signed'({1'b0, weight_a[16:8]});
    low_b            <= average_b * signed'({1'b0, weight_b[7:0]});
    high_b           <= average_b * signed'({1'b0, weight_b[16:8]});
    average_level    <= 10'(average_total >>> 16);
  end

  // ========================================================================
  // Gather registers, one word per row
  // ========================================================================

  // Sources, never two in one cycle: MAC results, the residual sum of a
  // finished word, LayerNorm output and the copy accumulator
  logic gather_load;
  logic gather_clk;
  logic [5:0] gather_sources;

  assign gather_sources = {copy_load, channel_valid[2], norm_byte_write, residual_load,
                           sum_valid, r2_valid && r2_tag.kind != KIND_SCORE};
  assign gather_load    = |gather_sources;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((gather_sources & (gather_sources - 1'b1)) == '0)
        else $error("gather register has two sources in one cycle");
    end
  end
`endif

  vte_clk_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather_load),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  // Every slice written here has a constant index. A variable part-select
  // on the left reaches the mutation check's netlist as a shift by a
  // negative amount, which the simulator evaluates as a shift by zero.
  always_ff @(posedge gather_clk) begin
    for (int r = 0; r < 2; r++) begin
      if (sum_valid) begin
        for (int b = 0; b < 16; b++) begin
          if (32'(sum_result_tag.position[1:0]) == b / LANES) begin
            gather[r][8 * b +: 8] <= sum_byte[r][b % LANES];
          end
        end
      end else if (residual_load) begin
        gather[r] <= residual_sum[r];
      end else if (norm_byte_write) begin
        for (int b = 0; b < 16; b++) begin
          if (norm_parity == r[0] && 32'(element_sub[NORM_STAGES-1]) == b / NORM_LANES) begin
            gather[r][8 * b +: 8] <= norm_out[b % NORM_LANES];
          end
        end
      end else if (copy_load) begin
        if (r == 0) begin
          gather[r] <= rdata[copy_parity];
        end
      end else if (channel_valid[2]) begin
        for (int b = 0; b < 16; b++) begin
          if (r == 0 && channel_index[2] == 4'(b)) begin
            gather[r][8 * b +: 8] <= saturate8(36'(average_level));
          end
        end
      end else if (r2_tag.kind == KIND_PARTIAL) begin
        for (int w = 0; w < 4; w++) begin
          if (r2_tag.position[1:0] == 2'(w)) begin
            gather[r][32 * w +: 32] <= 32'(r2_value[r]);
          end
        end
      end else begin
        for (int b = 0; b < 16; b++) begin
          if (r2_tag.position[3:0] == 4'(b)) begin
            gather[r][8 * b +: 8] <= result_byte[r];
          end
        end
      end
    end
  end

  // ========================================================================
  // Result drain
  // ========================================================================

  typedef enum logic [1:0] {
    DR_IDLE,
    DR_READ,
    DR_WAIT,
    DR_SEND
  } drain_state_t;

  drain_state_t drain_state;
  logic [6:0]   drain_token;
  logic [3:0]   drain_word;
  logic [1:0]   drain_part;
  logic [2:0]   drain_wait;
  logic [7:0]   drain_count;
  logic [7:0]   credits;
  logic         drain_read;
  logic         drain_send;
  logic         drain_final;

  assign drain_read  = drain_state == DR_READ;
  assign drain_send  = drain_state == DR_SEND && credits != '0;
  assign drain_final = 8'(drain_token) + 8'd1 == drain_count && drain_word == 4'd11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + (res_credit ? 8'd1 : 8'd0) - (drain_send ? 8'd1 : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DR_IDLE;
      drain_token <= '0;
      drain_word  <= '0;
      drain_part  <= '0;
      drain_wait  <= '0;
      drain_count <= '0;
      drain_done  <= 1'b0;
    end else begin
      drain_done <= 1'b0;
      case (drain_state)
        DR_IDLE: begin
          if (drain_start) begin
            drain_token <= '0;
            drain_word  <= '0;
            drain_count <= final_tokens;
            drain_state <= DR_READ;
          end
        end
        DR_READ: begin
          drain_wait  <= 3'(READ_LATENCY);
          drain_part  <= '0;
          drain_state <= DR_WAIT;
        end
        DR_WAIT: begin
          drain_wait <= drain_wait - 3'd1;
          if (drain_wait == 3'd1) begin
            drain_state <= DR_SEND;
          end
        end
        default: begin
          if (drain_send) begin
            drain_part <= drain_part + 2'd1;
            if (drain_part == 2'd3) begin
              drain_state <= DR_READ;
              if (drain_final) begin
                drain_done  <= 1'b1;
                drain_state <= DR_IDLE;
              end else if (drain_word == 4'd11) begin
                drain_word  <= '0;
                drain_token <= drain_token + 7'd1;
              end else begin
                drain_word <= drain_word + 4'd1;
              end
            end
          end
        end
      endcase
    end
  end

  assign res_valid = drain_send;
  assign res_data  = rdata[drain_token[0]][32 * drain_part +: 32];
  assign res_last  = drain_final && drain_part == 2'd3;

  // ========================================================================
  // Bank requests, decided a cycle ahead and registered
  // ========================================================================

  // Each requester's banks are decoded beside its choice, so the choice
  // only selects among decoded vectors
  logic [BANKS-1:0] rd_next_banks;
  logic [1:0]       rd_next_ce;
  logic [3:0]       rd_next_code;
  logic [7:0]       rd_next_addr;

  always_comb begin
    rd_next_banks = '0;
    rd_next_ce    = '0;
    rd_next_code  = residual_code;
    rd_next_addr  = write_tag.addr;
    if (residual_prefetch) begin
      rd_next_banks = pair_banks(r1_tag.rows, r1_tag.code);
      rd_next_ce    = r1_tag.rows;
      rd_next_code  = r1_tag.code;
      rd_next_addr  = r1_tag.addr;
    end else if (norm_read) begin
      rd_next_banks = token_banks(residual_set, norm_parity, norm_word);
      rd_next_ce    = norm_parity ? 2'b10 : 2'b01;
      rd_next_code  = residual_code + word_bank(norm_word);
      rd_next_addr  = word_addr(norm_token[6:0], norm_word);
    end else if (copy_read) begin
      rd_next_banks = token_banks(residual_set, cmd_token[0], cmd_word);
      rd_next_ce    = cmd_token[0] ? 2'b10 : 2'b01;
      rd_next_code  = residual_code + word_bank(cmd_word);
      rd_next_addr  = word_addr(cmd_token, cmd_word);
    end else if (drain_read) begin
      rd_next_banks = token_banks(residual_set, drain_token[0], drain_word);
      rd_next_ce    = drain_token[0] ? 2'b10 : 2'b01;
      rd_next_code  = residual_code + word_bank(drain_word);
      rd_next_addr  = word_addr(drain_token, drain_word);
    end
  end

  // Writes: a finished result word in the cycle after its last element (a
  // residual word one cycle later), a LayerNorm word after its last bytes,
  // a copy store in the cycle after its command
  logic [BANKS-1:0] wr_next_banks;
  logic [7:0]       wr_next_addr;
  logic             wr_store;

  always_comb begin
    wr_next_banks = '0;
    wr_next_addr  = result_word_tag.addr;
    if (result_word_done && !residual_kind(result_word_tag)) begin
      wr_next_banks = sum_valid ? pair_banks(sum_result_tag.rows, sum_result_tag.code)
                                : pair_banks(r2_tag.rows, r2_tag.code);
    end else if (residual_load) begin
      wr_next_banks = pair_banks(write_tag.rows, write_tag.code);
      wr_next_addr  = write_tag.addr;
    end else if (norm_write) begin
      wr_next_banks = token_banks(!residual_set, norm_parity, element_word[NORM_STAGES-1]);
      wr_next_addr  = word_addr(norm_token[6:0], element_word[NORM_STAGES-1]);
    end else if (copy_store) begin
      wr_next_banks = token_banks(!residual_set, cmd_token[0], cmd_word);
      wr_next_addr  = word_addr(cmd_token, cmd_word);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ce    <= '0;
      rd_banks <= '0;
      wr_banks <= '0;
      wr_store <= 1'b0;
    end else begin
      rd_ce    <= rd_next_ce;
      rd_banks <= rd_next_banks;
      wr_banks <= wr_next_banks;
      wr_store <= copy_store;
    end
  end

  always_ff @(posedge clk) begin
    rd_code <= rd_next_code;
    rd_addr <= rd_next_addr;
    wr_addr <= wr_next_addr;
  end

  assign wdata[0] = gather[0];
  assign wdata[1] = wr_store ? gather[0] : gather[1];

endmodule
