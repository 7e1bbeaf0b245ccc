// ==========================================================================
// vte_similarity.sv
// Cosine terms and their inverses for every candidate pair
// ==========================================================================

module vte_similarity (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         start,
  input  logic [7:0]   tokens,
  output logic         done,
  output logic [3:0]   ks_ce,
  output logic [7:0]   ks_addr,
  input  logic [127:0] ks_rdata [4],
  output logic [5:0]   wk_ce,
  output logic         wk_we,
  output logic [7:0]   wk_addr,
  output logic [127:0] wk_wdata
);

  // ------------------------------------------------------------------------
  // Pair sequence
  // ------------------------------------------------------------------------

  // Row a is even token 2a+2 and column b is odd token 2b+1. Each pair reads
  // the two keys word by word, alternating between the even bank (0) and the
  // odd bank (2), so the pair takes eight cycles of the port.
  logic       running;
  logic [5:0] row;
  logic [5:0] column;
  logic [5:0] last_row;
  logic [5:0] last_column;
  logic [2:0] step;
  logic       pair_end;
  logic       row_end;
  logic       final_pair;
  logic [7:0] row_count;
  logic [7:0] column_count;

  assign row_count    = (tokens - 8'd1) >> 1;
  assign column_count = tokens >> 1;

  assign pair_end   = (step == 3'd7);
  assign row_end    = (column == last_column);
  assign final_pair = row_end && (row == last_row);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      running     <= 1'b0;
      row         <= '0;
      column      <= '0;
      last_row    <= '0;
      last_column <= '0;
      step        <= '0;
    end else if (start) begin
      running     <= (tokens >= 8'd3);
      row         <= '0;
      column      <= '0;
      last_row    <= 6'(row_count - 8'd1);
      last_column <= 6'(column_count - 8'd1);
      step        <= '0;
    end else if (running) begin
      step <= step + 1'b1;
      if (pair_end) begin
        if (row_end) begin
          column <= '0;
          row    <= row + 1'b1;
        end else begin
          column <= column + 1'b1;
        end
        if (final_pair) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    ks_ce   = '0;
    ks_addr = '0;
    if (running) begin
      if (step[0]) begin
        ks_ce[2] = 1'b1;
        ks_addr  = {column, step[2:1]};
      end else begin
        ks_ce[0] = 1'b1;
        ks_addr  = {row + 6'd1, step[2:1]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read latency
  // ------------------------------------------------------------------------

  logic       read_valid [3];
  logic [2:0] read_step [3];
  logic [5:0] read_row [3];
  logic [5:0] read_column [3];
  logic       read_row_end [3];
  logic       read_final [3];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int s = 0; s < 3; s++) begin
        read_valid[s] <= 1'b0;
      end
    end else begin
      read_valid[0] <= running;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_step[0]    <= step;
    read_row[0]     <= row;
    read_column[0]  <= column;
    read_row_end[0] <= row_end;
    read_final[0]   <= final_pair;
    for (int s = 1; s < 3; s++) begin
      read_step[s]    <= read_step[s-1];
      read_row[s]     <= read_row[s-1];
      read_column[s]  <= read_column[s-1];
      read_row_end[s] <= read_row_end[s-1];
      read_final[s]   <= read_final[s-1];
    end
  end

  // ------------------------------------------------------------------------
  // Operand registers
  // ------------------------------------------------------------------------

  // An even-token word arrives one cycle before its odd-token partner. Its
  // upper half waits in row_next_high while the previous upper halves are
  // still being multiplied.
  logic [63:0] row_low;
  logic [63:0] row_high;
  logic [63:0] row_next_high;
  logic [63:0] column_low;
  logic [63:0] column_high;
  logic        column_arrived;

  assign column_arrived = read_valid[2] && read_step[2][0];

  always_ff @(posedge clk) begin
    if (read_valid[2] && !read_step[2][0]) begin
      row_low       <= ks_rdata[0][63:0];
      row_next_high <= ks_rdata[0][127:64];
    end
    if (column_arrived) begin
      row_high    <= row_next_high;
      column_low  <= ks_rdata[2][63:0];
      column_high <= ks_rdata[2][127:64];
    end
  end

  // ------------------------------------------------------------------------
  // Multiply and accumulate
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] word;
    logic [5:0] row;
    logic [5:0] column;
    logic       row_end;
    logic       final_pair;
  } tag_t;

  logic        low_valid;
  logic        high_valid;
  tag_t        low_tag;
  tag_t        high_tag;
  logic [63:0] operand_row;
  logic [63:0] operand_column;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_valid  <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      low_valid  <= column_arrived;
      high_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_tag.word       <= read_step[2][2:1];
    low_tag.row        <= read_row[2];
    low_tag.column     <= read_column[2];
    low_tag.row_end    <= read_row_end[2];
    low_tag.final_pair <= read_final[2];
    high_tag           <= low_tag;
  end

  assign operand_row    = high_valid ? row_high : row_low;
  assign operand_column = high_valid ? column_high : column_low;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  tag_t               product_tag;
  logic signed [15:0] product [8];
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  tag_t               partial_tag;
  logic signed [17:0] partial [2];
  logic signed [17:0] product_wide [8];
  logic signed [20:0] partial_wide [2];
  logic signed [20:0] accumulator;
  logic               cosine_valid;
  tag_t               cosine_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      cosine_valid  <= 1'b0;
    end else begin
      product_valid <= low_valid || high_valid;
      partial_valid <= product_valid;
      cosine_valid  <= partial_valid && partial_last;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product_wide[k] = 18'(product[k]);
    end
    for (int h = 0; h < 2; h++) begin
      partial_wide[h] = 21'(partial[h]);
    end
  end

  // Products, then two adder levels, then the accumulator
  always_ff @(posedge clk) begin
    product_tag   <= high_valid ? high_tag : low_tag;
    product_first <= !high_valid && (low_tag.word == 2'd0);
    product_last  <= high_valid && (high_tag.word == 2'd3);
    for (int k = 0; k < 8; k++) begin
      product[k] <= $signed(operand_row[8*k +: 8]) * $signed(operand_column[8*k +: 8]);
    end

    partial_tag   <= product_tag;
    partial_first <= product_first;
    partial_last  <= product_last;
    partial[0]    <= product_wide[0] + product_wide[1] + product_wide[2] + product_wide[3];
    partial[1]    <= product_wide[4] + product_wide[5] + product_wide[6] + product_wide[7];

    if (partial_valid) begin
      if (partial_first) begin
        accumulator <= partial_wide[0] + partial_wide[1];
      end else begin
        accumulator <= accumulator + partial_wide[0] + partial_wide[1];
      end
    end
    cosine_tag <= partial_tag;
  end

  // ------------------------------------------------------------------------
  // Signed square
  // ------------------------------------------------------------------------

  // |c| is at most 64 * 127^2, so it fits 20 bits. Its square is formed from
  // three 10 x 10 products, and q = (c*|c|) >>> 14 is kept as the floor m of
  // c^2 / 2^14 and a flag for a non-zero fraction.
  logic        magnitude_valid;
  tag_t        magnitude_tag;
  logic        magnitude_negative;
  logic [19:0] magnitude;
  logic        square_valid;
  tag_t        square_tag;
  logic        square_negative;
  logic [19:0] square_high;
  logic [19:0] square_cross;
  logic [19:0] square_low;
  logic [39:0] square;
  logic        quotient_valid;
  tag_t        quotient_tag;
  logic        quotient_negative;
  logic [25:0] quotient_floor;
  logic        quotient_fraction;
  logic        denominator_valid;
  tag_t        denominator_tag;
  logic [26:0] denominator;
  logic [26:0] floor_wide;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      magnitude_valid   <= 1'b0;
      square_valid      <= 1'b0;
      quotient_valid    <= 1'b0;
      denominator_valid <= 1'b0;
    end else begin
      magnitude_valid   <= cosine_valid;
      square_valid      <= magnitude_valid;
      quotient_valid    <= square_valid;
      denominator_valid <= quotient_valid;
    end
  end

  assign square     = ({20'd0, square_high} << 20) + ({20'd0, square_cross} << 11) + {20'd0, square_low};
  assign floor_wide = {1'b0, quotient_floor};

  // d = q + 16, where q = -ceil(c^2 / 2^14) for negative c
  always_ff @(posedge clk) begin
    magnitude_tag      <= cosine_tag;
    magnitude_negative <= accumulator[20];
    magnitude          <= accumulator[20] ? 20'(-accumulator) : accumulator[19:0];

    square_tag      <= magnitude_tag;
    square_negative <= magnitude_negative;
    square_high     <= magnitude[19:10] * magnitude[19:10];
    square_cross    <= magnitude[19:10] * magnitude[9:0];
    square_low      <= magnitude[9:0] * magnitude[9:0];

    quotient_tag      <= square_tag;
    quotient_negative <= square_negative;
    quotient_floor    <= square[39:14];
    quotient_fraction <= (square[13:0] != '0);

    denominator_tag <= quotient_tag;
    if (quotient_negative) begin
      denominator <= ~floor_wide + (quotient_fraction ? 27'd16 : 27'd17);
    end else begin
      denominator <= floor_wide + 27'd16;
    end
  end

  // ------------------------------------------------------------------------
  // Inverse
  // ------------------------------------------------------------------------

  // u = sat16(trunc(2^20 / d)). Where |d| <= 32 the result saturates, and
  // above 2^20 it is zero, so the divisor is clamped to 21 bits. Pairs come
  // every eight cycles and a division takes sixteen, so two dividers take
  // turns and finish in pair order.
  logic        inverse_valid;
  tag_t        inverse_tag;
  logic        inverse_negative;
  logic        inverse_saturated;
  logic [20:0] inverse_divisor;
  logic [26:0] denominator_magnitude;
  logic        turn;

  assign denominator_magnitude = denominator[26] ? -denominator : denominator;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      inverse_valid <= 1'b0;
      turn          <= 1'b0;
    end else begin
      inverse_valid <= denominator_valid;
      if (inverse_valid) begin
        turn <= !turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    inverse_tag       <= denominator_tag;
    inverse_negative  <= denominator[26];
    inverse_saturated <= (denominator_magnitude <= 27'd32);
    if (denominator_magnitude <= 27'd32) begin
      inverse_divisor <= 21'd33;
    end else if (denominator_magnitude[26:21] != '0) begin
      inverse_divisor <= '1;
    end else begin
      inverse_divisor <= denominator_magnitude[20:0];
    end
  end

  logic        divider_start [2];
  logic        divider_done [2];
  logic [14:0] divider_quotient [2];
  tag_t        divider_tag [2];
  logic        divider_negative [2];
  logic        divider_saturated [2];

  for (genvar n = 0; n < 2; n++) begin : g_divider
    assign divider_start[n] = inverse_valid && (turn == 1'(n));

    vte_bounded_divider #(
      .DIVISOR_WIDTH  (21),
      .QUOTIENT_WIDTH (15)
    ) u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .start    (divider_start[n]),
      .dividend (36'(1) << 20),
      .divisor  (inverse_divisor),
      .done     (divider_done[n]),
      .quotient (divider_quotient[n])
    );

    always_ff @(posedge clk) begin
      if (divider_start[n]) begin
        divider_tag[n]       <= inverse_tag;
        divider_negative[n]  <= inverse_negative;
        divider_saturated[n] <= inverse_saturated;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Working-set words
  // ------------------------------------------------------------------------

  // Term u of row a and column b is lane b mod 8 of the word at address
  // 8*(a mod 32) + b/8 of working bank a/32.
  logic         result_valid;
  logic         result_select;
  tag_t         result_tag;
  logic [15:0]  result;
  logic [14:0]  result_quotient;
  logic [127:0] term_word;
  logic         write_pending;
  logic [5:0]   write_row;
  logic [2:0]   write_block;
  logic         write_final;

  assign result_valid    = divider_done[0] || divider_done[1];
  assign result_select   = divider_done[1];
  assign result_tag      = divider_tag[result_select];
  assign result_quotient = divider_quotient[result_select];

  always_comb begin
    if (divider_saturated[result_select]) begin
      result = divider_negative[result_select] ? 16'h8000 : 16'h7fff;
    end else if (divider_negative[result_select]) begin
      result = -{1'b0, result_quotient};
    end else begin
      result = {1'b0, result_quotient};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      term_word     <= '0;
      write_pending <= 1'b0;
      write_row     <= '0;
      write_block   <= '0;
      write_final   <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && tokens < 8'd3) begin
        done <= 1'b1;
      end
      if (write_pending) begin
        term_word     <= '0;
        write_pending <= 1'b0;
        done          <= write_final;
      end else if (result_valid) begin
        term_word[16*result_tag.column[2:0] +: 16] <= result;
        if (result_tag.column[2:0] == 3'd7 || result_tag.row_end) begin
          write_pending <= 1'b1;
          write_row     <= result_tag.row;
          write_block   <= result_tag.column[5:3];
          write_final   <= result_tag.final_pair;
        end
      end
    end
  end

  always_comb begin
    wk_ce    = '0;
    wk_we    = 1'b0;
    wk_addr  = '0;
    wk_wdata = '0;
    if (write_pending) begin
      wk_ce    = write_row[5] ? 6'b000010 : 6'b000001;
      wk_we    = 1'b1;
      wk_addr  = {write_row[4:0], write_block};
      wk_wdata = term_word;
    end
  end

  // Divider turns
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (!(divider_done[0] && divider_done[1]));
      assert (!(result_valid && write_pending));
    end
  end

endmodule
