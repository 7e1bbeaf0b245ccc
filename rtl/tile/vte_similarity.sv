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
    read_step[0] <= step;
    read_step[1] <= read_step[0];
    read_step[2] <= read_step[1];
  end

  // ------------------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------------------

  // An even-token word arrives one cycle ahead of its odd-token partner.
  // The multipliers take the lower halves of both in the cycle after the
  // partner arrives and the upper halves in the cycle after that, straight
  // from registers.
  logic        row_arrived;
  logic        column_arrived;
  logic [63:0] row_low_held;
  logic [63:0] row_high_held;
  logic [63:0] column_high_held;
  logic [63:0] operand_row;
  logic [63:0] operand_column;
  logic        operand_valid;
  logic        operand_high;
  logic [1:0]  operand_word;

  assign row_arrived    = read_valid[2] && !read_step[2][0];
  assign column_arrived = read_valid[2] && read_step[2][0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      operand_valid <= 1'b0;
      operand_high  <= 1'b0;
    end else begin
      operand_valid <= column_arrived || (operand_valid && !operand_high);
      operand_high  <= !column_arrived && operand_valid && !operand_high;
    end
  end

  always_ff @(posedge clk) begin
    if (row_arrived) begin
      row_low_held  <= ks_rdata[0][63:0];
      row_high_held <= ks_rdata[0][127:64];
    end
    if (column_arrived) begin
      operand_row      <= row_low_held;
      operand_column   <= ks_rdata[2][63:0];
      column_high_held <= ks_rdata[2][127:64];
      operand_word     <= read_step[2][2:1];
    end else if (operand_valid && !operand_high) begin
      operand_row    <= row_high_held;
      operand_column <= column_high_held;
    end
  end

  // ------------------------------------------------------------------------
  // Multiply and accumulate
  // ------------------------------------------------------------------------

  // Each 8 x 8 product is formed as two 8 x 4 products, the odd-token byte
  // split into an unsigned low and a signed high nibble. Two adder levels
  // follow, then the accumulator.
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [11:0] product_low [8];
  logic signed [11:0] product_high [8];
  logic               pair_valid;
  logic               pair_first;
  logic               pair_last;
  logic signed [16:0] pair_sum [4];
  logic               quad_valid;
  logic               quad_first;
  logic               quad_last;
  logic signed [17:0] quad_sum [2];
  logic signed [16:0] lane_product [8];
  logic signed [20:0] accumulator;
  logic               cosine_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      product_valid <= 1'b0;
      pair_valid    <= 1'b0;
      quad_valid    <= 1'b0;
      cosine_valid  <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      pair_valid    <= product_valid;
      quad_valid    <= pair_valid;
      cosine_valid  <= quad_valid && quad_last;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_product[k] = 17'(product_low[k]) + (17'(product_high[k]) <<< 4);
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_valid && !operand_high && (operand_word == 2'd0);
    product_last  <= operand_valid && operand_high && (operand_word == 2'd3);
    for (int k = 0; k < 8; k++) begin
      product_low[k]  <= $signed(operand_row[8*k +: 8]) * $signed({1'b0, operand_column[8*k +: 4]});
      product_high[k] <= $signed(operand_row[8*k +: 8]) * $signed(operand_column[8*k+4 +: 4]);
    end

    pair_first <= product_first;
    pair_last  <= product_last;
    for (int g = 0; g < 4; g++) begin
      pair_sum[g] <= lane_product[2*g] + lane_product[2*g+1];
    end

    quad_first <= pair_first;
    quad_last  <= pair_last;
    for (int h = 0; h < 2; h++) begin
      quad_sum[h] <= 18'(pair_sum[2*h]) + 18'(pair_sum[2*h+1]);
    end

    if (quad_valid) begin
      if (quad_first) begin
        accumulator <= 21'(quad_sum[0]) + 21'(quad_sum[1]);
      end else begin
        accumulator <= accumulator + 21'(quad_sum[0]) + 21'(quad_sum[1]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Signed square
  // ------------------------------------------------------------------------

  // |c| is at most 64 * 127^2, so it fits 20 bits. Its square is formed from
  // three 10 x 10 products, each as two 10 x 5 products in its own stage,
  // and q = (c*|c|) >>> 14 is kept as the floor m of c^2 / 2^14 and a flag
  // for a non-zero fraction.
  logic        magnitude_valid;
  logic        magnitude_negative;
  logic [19:0] magnitude;
  logic        part_valid;
  logic        part_negative;
  logic [14:0] part [6];
  logic        square_valid;
  logic        square_negative;
  logic [19:0] square_high;
  logic [19:0] square_cross;
  logic [19:0] square_low;
  logic [39:0] square;
  logic        quotient_valid;
  logic        quotient_negative;
  logic [25:0] quotient_floor;
  logic        quotient_fraction;
  logic        denominator_valid;
  logic [26:0] denominator;
  logic [26:0] floor_wide;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      magnitude_valid   <= 1'b0;
      part_valid        <= 1'b0;
      square_valid      <= 1'b0;
      quotient_valid    <= 1'b0;
      denominator_valid <= 1'b0;
    end else begin
      magnitude_valid   <= cosine_valid;
      part_valid        <= magnitude_valid;
      square_valid      <= part_valid;
      quotient_valid    <= square_valid;
      denominator_valid <= quotient_valid;
    end
  end

  assign square     = ({20'd0, square_high} << 20) + ({20'd0, square_cross} << 11) + {20'd0, square_low};
  assign floor_wide = {1'b0, quotient_floor};

  // d = q + 16, where q = -ceil(c^2 / 2^14) for negative c
  always_ff @(posedge clk) begin
    magnitude_negative <= accumulator[20];
    magnitude          <= accumulator[20] ? 20'(-accumulator) : accumulator[19:0];

    part_negative <= magnitude_negative;
    part[0]       <= magnitude[19:10] * magnitude[14:10];
    part[1]       <= magnitude[19:10] * magnitude[19:15];
    part[2]       <= magnitude[19:10] * magnitude[4:0];
    part[3]       <= magnitude[19:10] * magnitude[9:5];
    part[4]       <= magnitude[9:0] * magnitude[4:0];
    part[5]       <= magnitude[9:0] * magnitude[9:5];

    square_negative <= part_negative;
    square_high     <= {5'd0, part[0]} + {part[1], 5'd0};
    square_cross    <= {5'd0, part[2]} + {part[3], 5'd0};
    square_low      <= {5'd0, part[4]} + {part[5], 5'd0};

    quotient_negative <= square_negative;
    quotient_floor    <= square[39:14];
    quotient_fraction <= (square[13:0] != '0);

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
        divider_negative[n]  <= inverse_negative;
        divider_saturated[n] <= inverse_saturated;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Working-set words
  // ------------------------------------------------------------------------

  // Term u of row a and column b is lane b mod 8 of the word at address
  // 8*(a mod 32) + b/8 of working bank a/32. Results come in pair order, so
  // their row and column are counted here.
  logic         result_valid;
  logic         result_select;
  logic [15:0]  result;
  logic [14:0]  result_quotient;
  logic [5:0]   result_row;
  logic [5:0]   result_column;
  logic         result_row_end;
  logic [127:0] term_word;
  logic         write_pending;
  logic [5:0]   write_row;
  logic [2:0]   write_block;
  logic         write_final;

  assign result_valid    = divider_done[0] || divider_done[1];
  assign result_select   = divider_done[1];
  assign result_quotient = divider_quotient[result_select];
  assign result_row_end  = (result_column == last_column);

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
      result_row    <= '0;
      result_column <= '0;
      term_word     <= '0;
      write_pending <= 1'b0;
      write_row     <= '0;
      write_block   <= '0;
      write_final   <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        result_row    <= '0;
        result_column <= '0;
        if (tokens < 8'd3) begin
          done <= 1'b1;
        end
      end
      if (write_pending) begin
        term_word     <= '0;
        write_pending <= 1'b0;
        done          <= write_final;
      end else if (result_valid) begin
        // Constant slices: a variable part-select on the left reaches the
        // mutation check's netlist as a negative shift, which the
        // simulator evaluates as a shift by zero
        for (int c = 0; c < 8; c++) begin
          if (result_column[2:0] == 3'(c)) begin
            term_word[16 * c +: 16] <= result;
          end
        end
        if (result_row_end) begin
          result_column <= '0;
          result_row    <= result_row + 1'b1;
        end else begin
          result_column <= result_column + 1'b1;
        end
        if (result_column[2:0] == 3'd7 || result_row_end) begin
          write_pending <= 1'b1;
          write_row     <= result_row;
          write_block   <= result_column[5:3];
          write_final   <= result_row_end && (result_row == last_row);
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
