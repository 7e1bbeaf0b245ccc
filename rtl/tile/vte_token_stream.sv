// ==========================================================================
// vte_token_stream.sv
// Merge copy commands and token sizes
// ==========================================================================

module vte_token_stream (
  input  logic         clk,
  input  logic         rst_n,

  // Frame and copy control
  input  logic         frame_start,
  output logic         init_done,
  input  logic         copy_start,
  input  logic [7:0]   tokens,
  input  logic [4:0]   merge_count,
  input  logic [15:0]  list_valid,
  input  logic [6:0]   list_src [16],
  input  logic [6:0]   list_dst [16],
  output logic         copy_done,

  // Importance memory
  output logic         im_ce,
  output logic         im_we,
  output logic [6:0]   im_addr,
  output logic [63:0]  im_wdata,
  input  logic [63:0]  im_rdata,

  // Copy commands
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_op,
  output logic [6:0]   cmd_token,
  output logic [3:0]   cmd_word,
  output logic [7:0]   cmd_size_a,
  output logic [7:0]   cmd_size_b,
  output logic [16:0]  cmd_weight
);

  localparam logic [1:0] OP_LOAD  = 2'd0;
  localparam logic [1:0] OP_AVG   = 2'd1;
  localparam logic [1:0] OP_STORE = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    INIT,
    SOURCES,
    SOURCES_WAIT,
    TOKEN,
    TOKEN_WAIT,
    WEIGHT,
    WEIGHT_WAIT,
    SIZE,
    STREAM,
    FINISH
  } state_t;

  state_t state;

  // ------------------------------------------------------------------------
  // Pairs in use
  // ------------------------------------------------------------------------

  // Entry k is merged when it is valid and k < r_l. A token that is the
  // source of such a pair leaves the stream, and the pairs whose
  // destination is the current token are averaged into it in list order.
  logic [7:0]  token;
  logic [6:0]  output_token;
  logic [15:0] used;
  logic [15:0] source_hit;
  logic [15:0] destination_hit;
  logic        is_source;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      used[k]            = list_valid[k] && (5'(k) < merge_count);
      source_hit[k]      = used[k] && ({1'b0, list_src[k]} == token);
      destination_hit[k] = used[k] && ({1'b0, list_dst[k]} == token);
    end
  end

  assign is_source = (source_hit != '0);

  // ------------------------------------------------------------------------
  // Size reads
  // ------------------------------------------------------------------------

  // Every source size is read before the first size is written, and a kept
  // token's own size is read before its output word n <= t is written.
  logic [7:0]  source_size [16];
  logic [7:0]  token_size;
  logic [4:0]  read_index;
  logic        read_issue;
  logic        read_source;
  logic [2:0]  return_valid;
  logic [2:0]  return_source;
  logic [3:0]  return_index [3];

  assign read_issue  = (state == SOURCES) || (state == TOKEN && token < tokens && !is_source);
  assign read_source = (state == SOURCES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    return_source   <= {return_source[1:0], read_source};
    return_index[0] <= read_index[3:0];
    return_index[1] <= return_index[0];
    return_index[2] <= return_index[1];
    if (return_valid[2] && return_source[2]) begin
      source_size[return_index[2]] <= im_rdata[7:0];
    end
    if (return_valid[2] && !return_source[2]) begin
      token_size <= im_rdata[7:0];
    end
  end

  // ------------------------------------------------------------------------
  // Averaging weights
  // ------------------------------------------------------------------------

  // w = floor(2^16 / (size_a + size_b)) with a sum of 2 to 256, so the
  // quotient has 16 bits.
  logic [15:0] weight [16];
  logic [15:0] pending;
  logic [3:0]  pending_first;
  logic [7:0]  merged_size;
  logic [8:0]  weight_divisor;
  logic        divide_start;
  logic        divide_done;
  logic [15:0] divide_quotient;

  always_comb begin
    pending_first = '0;
    for (int k = 15; k >= 0; k--) begin
      if (pending[k]) begin
        pending_first = 4'(k);
      end
    end
  end

  assign weight_divisor = {1'b0, merged_size} + {1'b0, source_size[pending_first]};
  assign divide_start   = (state == WEIGHT) && (pending != '0);

  vte_bounded_divider #(
    .DIVISOR_WIDTH  (9),
    .QUOTIENT_WIDTH (16)
  ) u_weight (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (25'(1) << 16),
    .divisor  (weight_divisor),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  always_ff @(posedge clk) begin
    if (state == WEIGHT_WAIT && divide_done) begin
      weight[pending_first] <= divide_quotient;
    end
  end

  // ------------------------------------------------------------------------
  // Command sequence
  // ------------------------------------------------------------------------

  // For each word: LOAD of the kept token, one AVG for each pair into it,
  // then STORE at its new position.
  typedef enum logic [1:0] {
    EMIT_LOAD,
    EMIT_AVG,
    EMIT_STORE
  } emit_t;

  emit_t       emit;
  logic [3:0]  word;
  logic [15:0] averaging;
  logic [3:0]  averaging_first;
  logic [15:0] averaging_rest;
  logic [3:0]  hit_first;
  logic [3:0]  rest_first;
  logic [7:0]  running_size;
  logic        advance;
  logic        issue_command;
  logic        stream_end;

  // The lowest pair still to average is kept in a register, found when the
  // set of pairs is loaded or loses its lowest member, so each AVG reads its
  // entry without a priority search.
  assign averaging_rest = averaging & ~(16'd1 << averaging_first);

  always_comb begin
    hit_first  = '0;
    rest_first = '0;
    for (int k = 15; k >= 0; k--) begin
      if (destination_hit[k]) begin
        hit_first = 4'(k);
      end
      if (averaging_rest[k]) begin
        rest_first = 4'(k);
      end
    end
  end
  assign advance        = !cmd_valid || cmd_ready;
  assign issue_command  = (state == STREAM) && advance;
  assign stream_end     = issue_command && (emit == EMIT_STORE) && (word == 4'd11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (issue_command) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_op     <= OP_LOAD;
      cmd_token  <= '0;
      cmd_word   <= '0;
      cmd_size_a <= '0;
      cmd_size_b <= '0;
      cmd_weight <= '0;
    end else if (issue_command) begin
      cmd_word   <= word;
      cmd_size_a <= '0;
      cmd_size_b <= '0;
      cmd_weight <= '0;
      case (emit)
        EMIT_LOAD: begin
          cmd_op    <= OP_LOAD;
          cmd_token <= token[6:0];
        end
        EMIT_AVG: begin
          cmd_op     <= OP_AVG;
          cmd_token  <= list_src[averaging_first];
          cmd_size_a <= running_size;
          cmd_size_b <= source_size[averaging_first];
          cmd_weight <= {1'b0, weight[averaging_first]};
        end
        default: begin
          cmd_op    <= OP_STORE;
          cmd_token <= output_token;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == SIZE) begin
      emit <= EMIT_LOAD;
      word <= '0;
    end else if (issue_command) begin
      case (emit)
        EMIT_LOAD: begin
          averaging       <= destination_hit;
          averaging_first <= hit_first;
          running_size    <= token_size;
          emit            <= (destination_hit != '0) ? EMIT_AVG : EMIT_STORE;
        end
        EMIT_AVG: begin
          averaging       <= averaging_rest;
          averaging_first <= rest_first;
          running_size    <= running_size + source_size[averaging_first];
          emit            <= (averaging_rest != '0) ? EMIT_AVG : EMIT_STORE;
        end
        default: begin
          emit <= EMIT_LOAD;
          word <= word + 1'b1;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Importance memory requests
  // ------------------------------------------------------------------------

  // Frame init writes size 1 and importance 0. The copy writes each output
  // token's size with its importance cleared for the next layer.
  always_comb begin
    im_ce    = 1'b0;
    im_we    = 1'b0;
    im_addr  = '0;
    im_wdata = '0;
    if (state == INIT) begin
      im_ce    = 1'b1;
      im_we    = 1'b1;
      im_addr  = output_token;
      im_wdata = 64'd1;
    end else if (state == SIZE) begin
      im_ce    = 1'b1;
      im_we    = 1'b1;
      im_addr  = output_token;
      im_wdata = {56'd0, merged_size};
    end else if (read_issue) begin
      im_ce   = 1'b1;
      im_addr = read_source ? list_src[read_index[3:0]] : token[6:0];
    end
  end

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  logic [1:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      init_done    <= 1'b0;
      copy_done    <= 1'b0;
      token        <= '0;
      output_token <= '0;
      read_index   <= '0;
      wait_count   <= '0;
      pending      <= '0;
      merged_size  <= '0;
    end else begin
      copy_done <= 1'b0;
      case (state)
        IDLE: begin
          output_token <= '0;
          read_index   <= '0;
          token        <= '0;
          if (frame_start) begin
            init_done <= 1'b0;
            state     <= INIT;
          end else if (copy_start) begin
            state <= SOURCES;
          end
        end
        INIT: begin
          output_token <= output_token + 1'b1;
          if (output_token == 7'd127) begin
            init_done <= 1'b1;
            state     <= IDLE;
          end
        end
        SOURCES: begin
          read_index <= read_index + 1'b1;
          if (read_index == 5'd15) begin
            state <= SOURCES_WAIT;
          end
        end
        SOURCES_WAIT: begin
          if (return_valid == '0) begin
            state <= TOKEN;
          end
        end
        TOKEN: begin
          wait_count <= '0;
          if (token >= tokens) begin
            state <= FINISH;
          end else if (is_source) begin
            token <= token + 1'b1;
          end else begin
            state <= TOKEN_WAIT;
          end
        end
        TOKEN_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 2'd3) begin
            merged_size <= token_size;
            pending     <= destination_hit;
            state       <= WEIGHT;
          end
        end
        WEIGHT: begin
          if (pending == '0) begin
            state <= SIZE;
          end else begin
            state <= WEIGHT_WAIT;
          end
        end
        WEIGHT_WAIT: begin
          if (divide_done) begin
            merged_size <= merged_size + source_size[pending_first];
            pending     <= pending & ~(16'd1 << pending_first);
            state       <= WEIGHT;
          end
        end
        SIZE: begin
          state <= STREAM;
        end
        STREAM: begin
          if (stream_end) begin
            token        <= token + 1'b1;
            output_token <= output_token + 1'b1;
            state        <= TOKEN;
          end
        end
        FINISH: begin
          if (!cmd_valid) begin
            copy_done <= 1'b1;
            state     <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
