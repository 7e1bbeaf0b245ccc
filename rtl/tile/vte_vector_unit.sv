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

  // Token banks
  output logic [1:0]              rd_ce,
  output logic [3:0]              rd_code,
  output logic [7:0]              rd_addr,
  input  logic [127:0]            rdata [2],
  output logic [1:0]              wr_ce,
  output logic [3:0]              wr_code,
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

  // Read data is in the network register four cycles after the request
  localparam int READ_LATENCY = 4;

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

  logic [3:0] residual_code;
  logic [3:0] working_code;

  assign residual_code = residual_set ? CODE_SET1 : CODE_SET0;
  assign working_code  = residual_set ? CODE_SET0 : CODE_SET1;

  // ========================================================================
  // Dot results: requantize, gather into words, write
  // ========================================================================

  result_tag_t        result_tag;
  logic               r1_valid;
  result_tag_t        r1_tag;
  logic signed [32:0] r1_value [2];
  logic               r2_valid;
  result_tag_t        r2_tag;
  logic signed [31:0] r2_value [2];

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
        r1_value[r] <= 33'(dot_result[r]);
      end else if (requant_shift == 5'd0) begin
        r1_value[r] <= {dot_result[r], 1'b0};
      end else begin
        r1_value[r] <= 33'(dot_result[r]) >>> (requant_shift - 5'd1);
      end
    end
  end

  // Stage 2: round and saturate
  logic signed [33:0] rounded [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      rounded[r] = (34'(r1_value[r]) + 34'sd1) >>> 1;
    end
  end

  always_ff @(posedge clk) begin
    r2_tag <= r1_tag;
    for (int r = 0; r < 2; r++) begin
      if (r1_tag.kind == KIND_PARTIAL) begin
        r2_value[r] <= r1_value[r][31:0];
      end else begin
        r2_value[r] <= 32'(saturate8(36'(rounded[r])));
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

  // Gather registers, one word per row
  logic [127:0] gather [2];
  logic         gather_load;
  logic         gather_clk;

  assign gather_load = (r2_valid && r2_tag.kind != KIND_SCORE) || sum_valid;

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
      end else if (r2_tag.kind == KIND_PARTIAL) begin
        for (int w = 0; w < 4; w++) begin
          if (r2_tag.position[1:0] == 2'(w)) begin
            gather[r][32 * w +: 32] <= r2_value[r];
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

  // Write stage, one cycle after the last element of a word
  logic        write_pending;
  result_tag_t write_tag;
  logic        snoop_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (r2_valid && r2_tag.kind != KIND_SCORE && r2_tag.word_last)
                    || (sum_valid && sum_result_tag.word_last);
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

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 16; c++) begin
        residual_sum[r][8*c +: 8] = saturate8(36'(signed'(rdata[r][8*c +: 8]))
                                            + 36'(signed'(gather[r][8*c +: 8])));
      end
    end
  end

  logic         result_write;
  logic         residual_write;
  logic [127:0] result_wdata [2];

  assign result_write   = write_pending;
  assign residual_write = write_tag.kind == KIND_OUT || write_tag.kind == KIND_FC2;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      result_wdata[r] = residual_write ? residual_sum[r] : gather[r];
    end
  end

  // Residual words are read when their first element leaves the MAC array
  logic residual_prefetch;

  assign residual_prefetch = r1_valid && r1_tag.word_first
                          && (r1_tag.kind == KIND_OUT || r1_tag.kind == KIND_FC2);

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

  // Score rows
  logic [7:0] score_row [2][128];
  logic [7:0] row_max [2];
  logic       score_write;

  assign score_write = r2_valid && r2_tag.kind == KIND_SCORE;

  for (genvar r = 0; r < 2; r++) begin : g_score_row
    for (genvar chunk = 0; chunk < 8; chunk++) begin : g_chunk
      logic chunk_clk;
      logic chunk_write;

      assign chunk_write = score_write && r2_tag.rows[r] && r2_tag.position[6:4] == 3'(chunk);

      vte_clk_gate u_chunk_gate (
        .clk         (clk),
        .enable      (chunk_write),
        .test_enable (scan_en),
        .gated_clk   (chunk_clk)
      );

      for (genvar e = 0; e < 16; e++) begin : g_entry
        logic [7:0] entry_q;

        always_ff @(posedge chunk_clk) begin
          if (chunk_write && r2_tag.position[3:0] == 4'(e)) begin
            entry_q <= r2_value[r][7:0];
          end
        end

        assign score_row[r][16*chunk + e] = entry_q;
      end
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

  // Exponent sum pass, eight scores per row and cycle
  typedef enum logic [2:0] {
    SM_IDLE,
    SM_SUM,
    SM_DIVIDE,
    SM_ISSUE,
    SM_WAIT,
    SM_SEND
  } softmax_state_t;

  softmax_state_t softmax_state;
  logic [4:0]     sum_chunk;
  logic           sum_stage1_valid;
  logic           sum_stage2_valid;
  logic [3:0]     sum_stage1_chunk;
  logic [7:0]     sum_scores [2][8];
  logic [15:0]    sum_terms [2][8];
  logic [22:0]    exp_sum [2];
  logic [16:0]    reciprocal [2];
  logic           divide_start;
  logic [1:0]     divide_done;
  logic [31:0]    divide_quotient [2];
  logic           emit_class_row;
  logic [1:0]     emit_rows;
  logic [5:0]     emit_pair;
  logic           emit_row_phase;
  logic [6:0]     emit_index;
  logic           emit_lane;
  logic [2:0]     emit_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_stage1_valid <= 1'b0;
      sum_stage2_valid <= 1'b0;
    end else begin
      sum_stage1_valid <= softmax_state == SM_SUM && !sum_chunk[4];
      sum_stage2_valid <= sum_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_stage1_chunk <= sum_chunk[3:0];
    for (int r = 0; r < 2; r++) begin
      for (int e = 0; e < 8; e++) begin
        sum_scores[r][e] <= score_row[r][8 * sum_chunk[3:0] + e];
      end
    end
  end

  logic sum_terms_clk;

  vte_clk_gate u_sum_terms_gate (
    .clk         (clk),
    .enable      (sum_stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_terms_clk)
  );

  always_ff @(posedge sum_terms_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int e = 0; e < 8; e++) begin
        if ({sum_stage1_chunk, 3'(e)} < tokens) begin
          sum_terms[r][e] <= exp_value(row_max[r] - sum_scores[r][e]);
        end else begin
          sum_terms[r][e] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (softmax_start) begin
        exp_sum[r] <= '0;
      end else if (sum_stage2_valid) begin
        exp_sum[r] <= exp_sum[r]
                    + 23'(sum_terms[r][0]) + 23'(sum_terms[r][1])
                    + 23'(sum_terms[r][2]) + 23'(sum_terms[r][3])
                    + 23'(sum_terms[r][4]) + 23'(sum_terms[r][5])
                    + 23'(sum_terms[r][6]) + 23'(sum_terms[r][7]);
      end
    end
  end

  // Probability pipeline: index, distance, exponent, four partial products,
  // sum and clamp. The index is taken from the fetch counter one cycle ahead
  // of the fetch, so the probability meets the V word at the MAC array.
  logic [6:0]  prob_index_q [2];
  logic [7:0]  prob_distance [2];
  logic [15:0] prob_exp [2];
  logic [19:0] prob_part [2][5];
  logic [7:0]  prob_out [2];
  logic [31:0] prob_product [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      prob_index_q[r]  <= sum_index_valid ? sum_index : emit_index;
      prob_distance[r] <= row_max[r] - score_row[r][prob_index_q[r]];
      prob_exp[r]      <= exp_value(prob_distance[r]);
      for (int k = 0; k < 4; k++) begin
        prob_part[r][k] <= prob_exp[r] * reciprocal[r][4*k +: 4];
      end
      prob_part[r][4] <= reciprocal[r][16] ? 20'(prob_exp[r]) : 20'd0;
      if (prob_product[r][31:24] > 8'd127) begin
        prob_out[r] <= 8'd127;
      end else begin
        prob_out[r] <= prob_product[r][31:24];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      prob_product[r] = 32'(prob_part[r][0]) + (32'(prob_part[r][1]) << 4)
                      + (32'(prob_part[r][2]) << 8) + (32'(prob_part[r][3]) << 12)
                      + (32'(prob_part[r][4]) << 16);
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
      sum_chunk      <= '0;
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
            sum_chunk      <= '0;
            emit_class_row <= softmax_pair == '0;
            emit_rows      <= softmax_rows;
            emit_pair      <= softmax_pair;
            softmax_state  <= SM_SUM;
          end
        end
        SM_SUM: begin
          if (!sum_chunk[4]) begin
            sum_chunk <= sum_chunk + 5'd1;
          end else if (!sum_stage1_valid && !sum_stage2_valid) begin
            divide_start  <= 1'b1;
            softmax_state <= SM_DIVIDE;
          end
        end
        SM_DIVIDE: begin
          if (divide_done[0]) begin
            emit_row_phase <= emit_class_row;
            emit_index     <= '0;
            emit_lane      <= 1'b0;
            softmax_state  <= SM_ISSUE;
          end
        end
        SM_ISSUE: begin
          emit_wait     <= 3'd5;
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

  // Pass one sums sixteen channels a cycle. Pass two scales four channels a
  // cycle, so its multipliers stay small, and spends four cycles on a word.
  localparam int NORM_LANES = 4;

  typedef enum logic [3:0] {
    LN_IDLE,
    LN_FIRST,
    LN_SUMS,
    LN_SQUARE,
    LN_ROOT,
    LN_DIVIDE,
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
  logic               norm_read;
  logic               norm_issue;
  logic [READ_LATENCY-1:0] norm_pass1_pipe;
  logic               norm_parity;
  logic               stats_valid;
  logic [14:0]        byte_squares [16];
  logic signed [9:0]  quad_sums [4];
  logic signed [11:0] word_sum;
  logic [18:0]        word_squares;
  logic               word_stats_valid;
  logic signed [15:0] sum1;
  logic [21:0]        sum2;
  logic [29:0]        square;
  logic [15:0]        square_operand;
  logic [4:0]         square_count;
  logic               root_start;
  logic               root_done;
  logic [14:0]        root_value;
  logic [14:0]        deviation;
  logic [3:0]         deviation_bits;
  logic [7:0]         scale;
  logic [29:0]        variance;

  assign norm_parity = norm_token[0];

  logic [7:0] read_bytes [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      read_bytes[c] = rdata[norm_parity][8*c +: 8];
    end
  end

  // Pass one: squares and sums of four bytes, then the word totals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_valid      <= 1'b0;
      word_stats_valid <= 1'b0;
    end else begin
      stats_valid      <= norm_pass1_pipe[READ_LATENCY-1];
      word_stats_valid <= stats_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_pass1_pipe[READ_LATENCY-1]) begin
      for (int c = 0; c < 16; c++) begin
        byte_squares[c] <= unsigned'(15'(signed'(read_bytes[c]) * signed'(read_bytes[c])));
      end
      for (int k = 0; k < 4; k++) begin
        quad_sums[k] <= 10'(signed'(read_bytes[4*k])) + 10'(signed'(read_bytes[4*k+1]))
                      + 10'(signed'(read_bytes[4*k+2])) + 10'(signed'(read_bytes[4*k+3]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stats_valid) begin
      automatic logic [18:0] squares = '0;
      for (int c = 0; c < 16; c++) begin
        squares = squares + 19'(byte_squares[c]);
      end
      word_squares <= squares;
      word_sum     <= 12'(quad_sums[0]) + 12'(quad_sums[1]) + 12'(quad_sums[2]) + 12'(quad_sums[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (norm_state == LN_IDLE || norm_state == LN_FINISH) begin
      sum1 <= '0;
      sum2 <= '0;
    end else if (word_stats_valid) begin
      sum1 <= sum1 + 16'(word_sum);
      sum2 <= sum2 + 22'(word_squares);
    end
  end

  // Serial square of the channel sum
  always_ff @(posedge clk) begin
    if (norm_state == LN_SUMS) begin
      square         <= '0;
      square_operand <= sum1[15] ? 16'(-sum1) : 16'(sum1);
      square_count   <= '0;
    end else if (norm_state == LN_SQUARE) begin
      square_count <= square_count + 5'd1;
      if (square_operand[square_count[3:0]]) begin
        square <= square + (30'(square_operand) << square_count[3:0]);
      end
    end
  end

  assign variance = 30'(({8'b0, sum2} << 7) + ({8'b0, sum2} << 6)) - square;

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

  always_ff @(posedge clk) begin
    if (root_done) begin
      deviation <= root_value == '0 ? 15'd1 : root_value;
    end
  end

  always_comb begin
    deviation_bits = 4'd1;
    for (int b = 0; b < 15; b++) begin
      if (deviation[b]) begin
        deviation_bits = 4'(b + 1);
      end
    end
  end

  // Pass two: centre, multiply in two halves, add, shift, round
  localparam int NORM_STAGES = 4;

  logic               norm_divide_start;
  logic               element_valid [NORM_STAGES];
  logic [3:0]         element_word  [NORM_STAGES];
  logic [1:0]         element_sub   [NORM_STAGES];
  logic [READ_LATENCY-1:0] issue_pipe;
  logic [3:0]         issue_word [READ_LATENCY];
  logic [1:0]         issue_sub  [READ_LATENCY];
  logic signed [17:0] centred     [NORM_LANES];
  logic signed [21:0] product_low [NORM_LANES];
  logic signed [21:0] product_high [NORM_LANES];
  logic signed [25:0] scaled      [NORM_LANES];
  logic signed [25:0] shifted     [NORM_LANES];
  logic [127:0]       norm_word_out;
  logic               norm_write;
  logic [3:0]         norm_write_word;
  logic               norm_pass2_clk;
  logic               norm_pass2_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_pass1_pipe <= '0;
      issue_pipe      <= '0;
      for (int e = 0; e < NORM_STAGES; e++) begin
        element_valid[e] <= 1'b0;
      end
      norm_write <= 1'b0;
    end else begin
      norm_pass1_pipe  <= {norm_pass1_pipe[READ_LATENCY-2:0], norm_read && norm_state == LN_FIRST};
      issue_pipe       <= {issue_pipe[READ_LATENCY-2:0], norm_issue};
      element_valid[0] <= issue_pipe[READ_LATENCY-1];
      for (int e = 1; e < NORM_STAGES; e++) begin
        element_valid[e] <= element_valid[e-1];
      end
      norm_write <= element_valid[NORM_STAGES-1] && element_sub[NORM_STAGES-1] == 2'd3;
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

  assign norm_pass2_active = issue_pipe[READ_LATENCY-1] | element_valid[0] | element_valid[1]
                           | element_valid[2];

  vte_clk_gate u_norm_gate (
    .clk         (clk),
    .enable      (norm_pass2_active),
    .test_enable (scan_en),
    .gated_clk   (norm_pass2_clk)
  );

  always_ff @(posedge norm_pass2_clk) begin
    element_word[0] <= issue_word[READ_LATENCY-1];
    element_sub[0]  <= issue_sub[READ_LATENCY-1];
    for (int e = 1; e < NORM_STAGES; e++) begin
      element_word[e] <= element_word[e-1];
      element_sub[e]  <= element_sub[e-1];
    end
    for (int l = 0; l < NORM_LANES; l++) begin
      centred[l]      <= 18'(signed'(read_bytes[NORM_LANES * issue_sub[READ_LATENCY-1] + l])) * 18'sd192
                       - 18'(sum1);
      product_low[l]  <= 22'(centred[l]) * signed'({1'b0, scale[3:0]});
      product_high[l] <= 22'(centred[l]) * signed'({1'b0, scale[7:4]});
      scaled[l]       <= 26'(product_low[l]) + (26'(product_high[l]) <<< 4);
      shifted[l]      <= scaled[l] >>> (5'(deviation_bits) + 5'd1);
    end
  end

  logic norm_out_clk;

  vte_clk_gate u_norm_out_gate (
    .clk         (clk),
    .enable      (element_valid[NORM_STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (norm_out_clk)
  );

  // Constant slices, as in the gather registers
  always_ff @(posedge norm_out_clk) begin
    for (int b = 0; b < 16; b++) begin
      if (32'(element_sub[NORM_STAGES-1]) == b / NORM_LANES) begin
        norm_word_out[8 * b +: 8] <= saturate8((36'(shifted[b % NORM_LANES]) + 36'sd1) >>> 1);
      end
    end
    norm_write_word <= element_word[NORM_STAGES-1];
  end

  assign norm_issue = norm_state == LN_SECOND && norm_wait == '0;
  assign norm_read  = (norm_state == LN_FIRST && norm_wait == '0) || (norm_issue && norm_sub == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_state        <= LN_IDLE;
      norm_token        <= '0;
      norm_last         <= '0;
      norm_word         <= '0;
      norm_sub          <= '0;
      norm_wait         <= '0;
      norm_done         <= 1'b0;
      root_start        <= 1'b0;
      norm_divide_start <= 1'b0;
      scale             <= '0;
    end else begin
      norm_done         <= 1'b0;
      root_start        <= 1'b0;
      norm_divide_start <= 1'b0;
      case (norm_state)
        LN_IDLE: begin
          if (norm_start) begin
            norm_token <= norm_first;
            norm_last  <= norm_end;
            norm_word  <= '0;
            norm_sub   <= '0;
            norm_wait  <= '0;
            norm_state <= norm_first < norm_end ? LN_FIRST : LN_DONE;
          end
        end
        LN_FIRST: begin
          if (norm_wait != '0) begin
            norm_wait <= norm_wait - 4'd1;
            if (norm_wait == 4'd1) begin
              norm_state <= LN_SUMS;
            end
          end else if (norm_word == 4'd11) begin
            norm_word <= '0;
            norm_wait <= 4'(READ_LATENCY + 3);
          end else begin
            norm_word <= norm_word + 4'd1;
          end
        end
        LN_SUMS: begin
          norm_state <= LN_SQUARE;
        end
        LN_SQUARE: begin
          if (square_count == 5'd15) begin
            root_start <= 1'b1;
            norm_state <= LN_ROOT;
          end
        end
        LN_ROOT: begin
          if (root_done) begin
            norm_divide_start <= 1'b1;
            norm_state        <= LN_DIVIDE;
          end
        end
        LN_DIVIDE: begin
          if (divide_done[0]) begin
            scale      <= divide_quotient[0][7:0];
            norm_state <= LN_SECOND;
          end
        end
        LN_SECOND: begin
          if (norm_wait != '0) begin
            norm_wait <= norm_wait - 4'd1;
            if (norm_wait == 4'd1) begin
              norm_state <= LN_FINISH;
            end
          end else begin
            norm_sub <= norm_sub + 2'd1;
            if (norm_sub == 2'd3) begin
              if (norm_word == 4'd11) begin
                norm_word <= '0;
                norm_wait <= 4'(READ_LATENCY + NORM_STAGES + 2);
              end else begin
                norm_word <= norm_word + 4'd1;
              end
            end
          end
        end
        LN_FINISH: begin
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

  // Dividers: LayerNorm scale on the first, softmax reciprocals on both
  logic [31:0] dividend [2];
  logic [31:0] divisor [2];
  logic        divider_start [2];

  always_comb begin
    if (norm_state == LN_ROOT || norm_state == LN_DIVIDE) begin
      dividend[0] = (32'd1 << (5'(deviation_bits) + 5'd7)) - 32'd1;
      divisor[0]  = 32'(deviation);
    end else begin
      dividend[0] = 32'h8000_0000;
      divisor[0]  = 32'(exp_sum[0]);
    end
    dividend[1]      = 32'h8000_0000;
    divisor[1]       = 32'(exp_sum[1]);
    divider_start[0] = divide_start | norm_divide_start;
    divider_start[1] = divide_start;
  end

  for (genvar r = 0; r < 2; r++) begin : g_divider
    vte_serial_divider #(
      .WIDTH (32)
    ) u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .start    (divider_start[r]),
      .dividend (dividend[r]),
      .divisor  (divisor[r]),
      .done     (divide_done[r]),
      .quotient (divide_quotient[r])
    );
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (softmax_state == SM_DIVIDE && divide_done[r]) begin
        reciprocal[r] <= divide_quotient[r][16:0];
      end
    end
  end

  // ========================================================================
  // Merge copy
  // ========================================================================

  typedef enum logic [2:0] {
    CP_IDLE,
    CP_WAIT,
    CP_AVERAGE,
    CP_STORE
  } copy_state_t;

  copy_state_t  copy_state;
  logic [1:0]   copy_op;
  logic [6:0]   copy_token;
  logic [3:0]   copy_word;
  logic [7:0]   copy_size_a;
  logic [7:0]   copy_size_b;
  logic [16:0]  copy_weight;
  logic [2:0]   copy_wait;
  logic [3:0]   copy_step;
  logic [127:0] copy_acc;
  logic         copy_read;
  logic         copy_store;
  logic signed [17:0] copy_numerator [2];
  logic         copy_numerator_valid;
  logic [2:0]   copy_numerator_pair;

  assign cmd_ready = copy_state == CP_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_state <= CP_IDLE;
      copy_wait  <= '0;
      copy_step  <= '0;
    end else begin
      case (copy_state)
        CP_IDLE: begin
          if (cmd_valid) begin
            copy_wait  <= 3'(READ_LATENCY);
            copy_step  <= '0;
            copy_state <= cmd_op == COPY_STORE ? CP_STORE : CP_WAIT;
          end
        end
        CP_WAIT: begin
          copy_wait <= copy_wait - 3'd1;
          if (copy_wait == 3'd1) begin
            copy_state <= copy_op == COPY_AVG ? CP_AVERAGE : CP_IDLE;
          end
        end
        CP_AVERAGE: begin
          copy_step <= copy_step + 4'd1;
          if (copy_step == 4'd12) begin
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
      copy_op     <= cmd_op;
      copy_token  <= cmd_token;
      copy_word   <= cmd_word;
      copy_size_a <= cmd_size_a;
      copy_size_b <= cmd_size_b;
      copy_weight <= cmd_weight;
    end
  end

  assign copy_read  = cmd_valid && cmd_ready && cmd_op != COPY_STORE;
  assign copy_store = copy_state == CP_STORE;

  // Size-weighted average, two channels a cycle: operand select, size
  // products, numerator, the weight product in three parts, then rounding
  // into the accumulator
  logic [7:0]         average_a [2];
  logic [7:0]         average_b [2];
  logic               average_valid;
  logic [2:0]         average_pair;
  logic signed [16:0] product_a [2];
  logic signed [16:0] product_b [2];
  logic               product_valid;
  logic [2:0]         product_pair;
  logic signed [24:0] weighted_part [2][3];
  logic               weighted_valid;
  logic [2:0]         weighted_pair;
  logic signed [35:0] weighted_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_valid        <= 1'b0;
      product_valid        <= 1'b0;
      copy_numerator_valid <= 1'b0;
      weighted_valid       <= 1'b0;
    end else begin
      average_valid        <= copy_state == CP_AVERAGE && copy_step < 4'd8;
      product_valid        <= average_valid;
      copy_numerator_valid <= product_valid;
      weighted_valid       <= copy_numerator_valid;
    end
  end

  always_ff @(posedge clk) begin
    average_pair        <= copy_step[2:0];
    product_pair        <= average_pair;
    copy_numerator_pair <= product_pair;
    weighted_pair       <= copy_numerator_pair;
    for (int k = 0; k < 2; k++) begin
      average_a[k] <= copy_acc[8 * (2 * copy_step[2:0] + k) +: 8];
      average_b[k] <= rdata[copy_token[0]][8 * (2 * copy_step[2:0] + k) +: 8];
      product_a[k]      <= 17'(signed'({1'b0, copy_size_a}) * signed'(average_a[k]));
      product_b[k]      <= 17'(signed'({1'b0, copy_size_b}) * signed'(average_b[k]));
      copy_numerator[k] <= 18'(product_a[k]) + 18'(product_b[k]);
      for (int part = 0; part < 3; part++) begin
        weighted_part[k][part] <= 25'(copy_numerator[k])
                                * signed'({1'b0, 6'(copy_weight >> (6 * part))});
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      weighted_sum[k] = 36'(weighted_part[k][0]) + (36'(weighted_part[k][1]) <<< 6)
                      + (36'(weighted_part[k][2]) <<< 12) + 36'sd32768;
    end
  end

  // Load and byte enables are registered, so the wide accumulator sees
  // short select paths
  logic        copy_load;
  logic [7:0]  copy_pair_enable;
  logic [15:0] copy_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_load        <= 1'b0;
      copy_pair_enable <= '0;
    end else begin
      copy_load        <= copy_state == CP_WAIT && copy_wait == 3'd2 && copy_op == COPY_LOAD;
      copy_pair_enable <= weighted_valid ? 8'(1) << weighted_pair : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      copy_bytes[8*k +: 8] <= saturate8(weighted_sum[k] >>> 16);
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      if (copy_load) begin
        copy_acc[16*pair +: 16] <= rdata[copy_token[0]][16*pair +: 16];
      end else if (copy_pair_enable[pair]) begin
        copy_acc[16*pair +: 16] <= copy_bytes;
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
  // Bank requests
  // ========================================================================

  always_comb begin
    rd_ce   = '0;
    rd_code = residual_code;
    rd_addr = write_tag.addr;
    if (residual_prefetch) begin
      rd_ce   = r1_tag.rows;
      rd_code = r1_tag.code;
      rd_addr = r1_tag.addr;
    end else if (norm_read) begin
      rd_ce   = norm_parity ? 2'b10 : 2'b01;
      rd_code = residual_code + word_bank(norm_word);
      rd_addr = word_addr(norm_token[6:0], norm_word);
    end else if (copy_read) begin
      rd_ce   = cmd_token[0] ? 2'b10 : 2'b01;
      rd_code = residual_code + word_bank(cmd_word);
      rd_addr = word_addr(cmd_token, cmd_word);
    end else if (drain_read) begin
      rd_ce   = drain_token[0] ? 2'b10 : 2'b01;
      rd_code = residual_code + word_bank(drain_word);
      rd_addr = word_addr(drain_token, drain_word);
    end
  end

  always_comb begin
    wr_ce    = '0;
    wr_code  = write_tag.code;
    wr_addr  = write_tag.addr;
    wdata[0] = result_wdata[0];
    wdata[1] = result_wdata[1];
    if (result_write) begin
      wr_ce = write_tag.rows;
    end else if (norm_write) begin
      wr_ce    = norm_parity ? 2'b10 : 2'b01;
      wr_code  = working_code + word_bank(norm_write_word);
      wr_addr  = word_addr(norm_token[6:0], norm_write_word);
      wdata[0] = norm_word_out;
      wdata[1] = norm_word_out;
    end else if (copy_store) begin
      wr_ce    = copy_token[0] ? 2'b10 : 2'b01;
      wr_code  = working_code + word_bank(copy_word);
      wr_addr  = word_addr(copy_token, copy_word);
      wdata[0] = copy_acc;
      wdata[1] = copy_acc;
    end
  end

endmodule
