// ==========================================================================
// vte_merge_score.sv
// Importance ratios, pair scores and row minima
// ==========================================================================

module vte_merge_score (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         start,
  input  logic [7:0]   tokens,
  output logic         done,
  output logic         im_ce,
  output logic         im_we,
  output logic [6:0]   im_addr,
  output logic [63:0]  im_wdata,
  input  logic [63:0]  im_rdata,
  output logic [5:0]   wk_ce,
  output logic [7:0]   wk_addr,
  input  logic [127:0] wk_rdata [6],
  output logic         insert_valid,
  output logic [15:0]  insert_score,
  output logic [6:0]   insert_src,
  output logic [6:0]   insert_dst
);

  typedef enum logic [2:0] {
    IDLE,
    WEIGHT_READ,
    WEIGHT_WAIT,
    WEIGHT_DIVIDE,
    WEIGHT_WRITE,
    PAIRS,
    DRAIN
  } state_t;

  state_t     state;
  logic [6:0] token;
  logic [6:0] last_token;
  logic [5:0] row;
  logic [5:0] column;
  logic [5:0] last_row;
  logic [5:0] last_column;
  logic       row_open;
  logic [7:0] row_count;
  logic [7:0] column_count;

  assign row_count    = (tokens - 8'd1) >> 1;
  assign column_count = tokens >> 1;

  // ------------------------------------------------------------------------
  // Importance ratio
  // ------------------------------------------------------------------------

  // w = min(255, floor(16*impr / max(1, unimp))) saturates exactly when
  // impr >= 16*max(1, unimp). Otherwise the quotient has eight bits. The
  // ratio is kept in bits [33:26] of the token's word until the copy
  // rewrites the word.
  logic [2:0]  wait_count;
  logic [25:0] held_word;
  logic [8:0]  divisor;
  logic        saturated;
  logic        divide_start;
  logic        divide_done;
  logic [7:0]  divide_quotient;
  logic [7:0]  ratio;
  logic [12:0] scaled_importance;

  assign divisor           = (held_word[25:17] == '0) ? 9'd1 : held_word[25:17];
  assign scaled_importance = {held_word[16:8], 4'd0};
  assign saturated         = ({4'd0, held_word[16:8]} >= {divisor, 4'd0});
  assign divide_start      = (state == WEIGHT_WAIT) && (wait_count == 3'd3) && !saturated;

  vte_bounded_divider #(
    .DIVISOR_WIDTH  (9),
    .QUOTIENT_WIDTH (8)
  ) u_ratio (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend ({4'd0, scaled_importance}),
    .divisor  (divisor),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  always_ff @(posedge clk) begin
    if (state == WEIGHT_WAIT && wait_count == 3'd2) begin
      held_word <= im_rdata[25:0];
    end
    if (state == WEIGHT_WAIT && wait_count == 3'd3 && saturated) begin
      ratio <= 8'd255;
    end else if (divide_done) begin
      ratio <= divide_quotient;
    end
  end

  // ------------------------------------------------------------------------
  // Pair sequence
  // ------------------------------------------------------------------------

  // Each row opens with a read of its even token's ratio, then reads the odd
  // token's ratio for one pair every nine cycles, the time of the score
  // product. The working-set word with eight inverse terms is read at the
  // first column of each block of eight.
  typedef struct packed {
    logic       row_start;
    logic       pair;
    logic       new_block;
    logic       bank;
    logic [2:0] lane;
    logic       first;
    logic       last;
  } tag_t;

  tag_t       issue_tag;
  logic       issue_valid;
  logic       pairs_done;
  logic [3:0] pair_slot;

  assign issue_valid = (state == PAIRS) && (pair_slot == '0);

  always_comb begin
    issue_tag           = '0;
    issue_tag.row_start = !row_open;
    issue_tag.pair      = row_open;
    issue_tag.new_block = row_open && (column[2:0] == 3'd0);
    issue_tag.bank      = row[5];
    issue_tag.lane      = column[2:0];
    issue_tag.first     = (column == '0);
    issue_tag.last      = (column == last_column);
  end

  assign pairs_done = row_open && (column == last_column) && (row == last_row);

  // ------------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------------

  always_comb begin
    im_ce    = 1'b0;
    im_we    = 1'b0;
    im_addr  = '0;
    im_wdata = '0;
    wk_ce    = '0;
    wk_addr  = '0;
    case (state)
      WEIGHT_READ: begin
        im_ce   = 1'b1;
        im_addr = token;
      end
      WEIGHT_WRITE: begin
        im_ce    = 1'b1;
        im_we    = 1'b1;
        im_addr  = token;
        im_wdata = {30'd0, ratio, held_word};
      end
      PAIRS: begin
        if (issue_valid) begin
          im_ce   = 1'b1;
          im_addr = row_open ? {column, 1'b1} : {row + 6'd1, 1'b0};
          if (issue_tag.new_block) begin
            wk_ce   = row[5] ? 6'b000010 : 6'b000001;
            wk_addr = {row[4:0], column[5:3]};
          end
        end
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  logic pipeline_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state       <= IDLE;
      token       <= '0;
      last_token  <= '0;
      row         <= '0;
      column      <= '0;
      last_row    <= '0;
      last_column <= '0;
      row_open    <= 1'b0;
      pair_slot   <= '0;
      wait_count  <= '0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            token       <= 7'd1;
            last_token  <= 7'(tokens - 8'd1);
            row         <= '0;
            column      <= '0;
            last_row    <= 6'(row_count - 8'd1);
            last_column <= 6'(column_count - 8'd1);
            row_open    <= 1'b0;
            if (tokens < 8'd2) begin
              done <= 1'b1;
            end else begin
              state <= WEIGHT_READ;
            end
          end
        end
        WEIGHT_READ: begin
          wait_count <= '0;
          state      <= WEIGHT_WAIT;
        end
        WEIGHT_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd3) begin
            state <= saturated ? WEIGHT_WRITE : WEIGHT_DIVIDE;
          end
        end
        WEIGHT_DIVIDE: begin
          if (divide_done) begin
            state <= WEIGHT_WRITE;
          end
        end
        WEIGHT_WRITE: begin
          token <= token + 1'b1;
          if (token != last_token) begin
            state <= WEIGHT_READ;
          end else if (row_count == '0) begin
            state <= IDLE;
            done  <= 1'b1;
          end else begin
            state <= PAIRS;
          end
        end
        PAIRS: begin
          pair_slot <= (pair_slot == 4'd8) ? 4'd0 : pair_slot + 1'b1;
          if (issue_valid) begin
            if (!row_open) begin
              row_open <= 1'b1;
            end else if (pairs_done) begin
              state <= DRAIN;
            end else if (column == last_column) begin
              row_open <= 1'b0;
              column   <= '0;
              row      <= row + 1'b1;
            end else begin
              column <= column + 1'b1;
            end
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Score pipeline
  // ------------------------------------------------------------------------

  // Stages after the issue cycle: three of read latency, then ratio squared
  // and sum. The product then takes eight cycles, then shift and saturation,
  // and the row minimum.
  localparam int STAGES = 5;

  logic [STAGES-1:0] stage_valid;
  tag_t              stage_tag [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[0] <= issue_tag;
    for (int s = 1; s < STAGES; s++) begin
      stage_tag[s] <= stage_tag[s-1];
    end
  end

  logic [127:0]       term_word;
  logic [127:0]       term_source;
  logic [7:0]         read_ratio;
  logic [15:0]        ratio_square;
  logic [15:0]        square_row;
  logic [15:0]        square_column;
  logic signed [15:0] term;
  logic               multiply_start;
  logic [16:0]        pair_sum;
  logic [15:0]        term_digits;
  logic               digit_below;
  logic [3:0]         steps_left;
  logic               multiply_first;
  logic               multiply_last;
  logic [17:0]        multiple;
  logic               multiple_negative;
  logic [19:0]        step_sum;
  logic signed [19:0] product_high;
  logic [15:0]        product_low;
  logic signed [35:0] product;
  logic signed [35:0] shifted;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [15:0]        score;

  assign term_source = stage_tag[2].bank ? wk_rdata[1] : wk_rdata[0];

  // Data returns
  always_ff @(posedge clk) begin
    read_ratio <= im_rdata[33:26];
    if (stage_valid[2] && stage_tag[2].new_block) begin
      term_word <= term_source;
    end
  end

  // Squares and term select
  assign ratio_square = read_ratio * read_ratio;

  always_ff @(posedge clk) begin
    if (stage_valid[3] && stage_tag[3].row_start) begin
      square_row <= ratio_square;
    end
    square_column <= ratio_square;
    term          <= term_word[16*stage_tag[3].lane +: 16];
  end

  // Sum of squares, held for the product
  assign multiply_start = stage_valid[4] && stage_tag[4].pair;

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      pair_sum       <= 17'(square_row) + 17'(square_column) + 17'd1;
      multiply_first <= stage_tag[4].first;
      multiply_last  <= stage_tag[4].last;
    end
  end

  // Score product, one radix-4 digit of the term a cycle from the lowest.
  // Digit k is -2*u[2k+1] + u[2k] + u[2k-1], its multiple of the sum is
  // added to the upper part, and the whole product moves down two bits, so
  // after eight digits it holds sum * u exactly.
  always_comb begin
    case ({term_digits[1:0], digit_below})
      3'b001, 3'b010: multiple = {1'b0, pair_sum};
      3'b011, 3'b100: multiple = {pair_sum, 1'b0};
      3'b101, 3'b110: multiple = {1'b0, pair_sum};
      default:        multiple = '0;
    endcase
    multiple_negative = term_digits[1];
    step_sum = product_high + (multiple_negative ? ~{2'b00, multiple} : {2'b00, multiple})
             + 20'(multiple_negative);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      steps_left    <= '0;
      product_valid <= 1'b0;
    end else begin
      product_valid <= (steps_left == 4'd1);
      if (multiply_start) begin
        steps_left <= 4'd8;
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      term_digits  <= term;
      digit_below  <= 1'b0;
      product_high <= '0;
      product_low  <= '0;
    end else if (steps_left != '0) begin
      term_digits  <= {2'b00, term_digits[15:2]};
      digit_below  <= term_digits[1];
      product_high <= {{2{step_sum[19]}}, step_sum[19:2]};
      product_low  <= {step_sum[1:0], product_low[15:2]};
    end
    if (steps_left == 4'd1) begin
      product_first <= multiply_first;
      product_last  <= multiply_last;
    end
  end

  // Shift and saturate
  assign product = {product_high, product_low};
  assign shifted = product >>> 10;

  always_ff @(posedge clk) begin
    if (shifted > 36'sd32767) begin
      score <= 16'h7fff;
    end else if (shifted < -36'sd32768) begin
      score <= 16'h8000;
    end else begin
      score <= shifted[15:0];
    end
  end

  // Row minimum, compared as unsigned, the lower column on a tie
  logic        score_valid;
  logic        score_first;
  logic        score_last;
  logic [15:0] row_minimum;
  logic [5:0]  row_best;
  logic [5:0]  score_row;
  logic [5:0]  score_column;
  logic        better;

  assign better = score_first || (score < row_minimum);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      score_first <= product_first;
      score_last  <= product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || start) begin
      score_row    <= '0;
      score_column <= '0;
    end else if (score_valid) begin
      if (score_last) begin
        score_row    <= score_row + 1'b1;
        score_column <= '0;
      end else begin
        score_column <= score_column + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid && better) begin
      row_minimum <= score;
      row_best    <= score_column;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= score_valid && score_last;
    end
  end

  always_ff @(posedge clk) begin
    insert_score <= better ? score : row_minimum;
    insert_dst   <= {better ? score_column : row_best, 1'b1};
    insert_src   <= {score_row + 6'd1, 1'b0};
  end

  assign pipeline_busy = (stage_valid != '0) || (steps_left != '0) || product_valid || score_valid
                       || insert_valid;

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

  // One product at a time
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !clear) begin
      assert (!(multiply_start && steps_left != '0));
    end
  end
`endif

endmodule
