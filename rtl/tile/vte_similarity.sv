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
  // the two normalized keys word by word, alternating between the odd
  // token's in bank 2 and the even token's in bank 3, so the pair takes eight
  // cycles of the port.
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

  // The chip enables are registered from the state of the cycle before
  logic [1:0] read_ce;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_ce <= '0;
    end else if (start) begin
      read_ce <= (tokens >= 8'd3) ? 2'b10 : 2'b00;
    end else if (running && !(pair_end && final_pair)) begin
      read_ce <= step[0] ? 2'b10 : 2'b01;
    end else begin
      read_ce <= '0;
    end
  end

  assign ks_ce = {read_ce[0], read_ce[1], 2'b00};

  always_comb begin
    ks_addr = '0;
    if (running) begin
      if (step[0]) begin
        ks_addr = {row + 6'd1, step[2:1]};
      end else begin
        ks_addr = {column, step[2:1]};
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

  // An odd-token word arrives one cycle ahead of its even-token partner.
  // The multipliers take the lower halves of both in the cycle after the
  // partner arrives and the upper halves in the cycle after that, straight
  // from registers. Each lane has its own copies of the load flags, taken a
  // cycle ahead from the read pipeline.
  logic        row_arrived;
  logic        column_arrived;
  logic [7:0]  row_load;
  logic [7:0]  column_load;
  logic [7:0]  high_load;
  logic [63:0] column_low_held;
  logic [63:0] column_high_held;
  logic [63:0] row_high_held;
  logic [63:0] operand_row;
  logic [63:0] operand_column;
  logic        operand_valid;
  logic        operand_high;
  logic [1:0]  operand_word;

  assign column_arrived = read_valid[2] && !read_step[2][0];
  assign row_arrived    = read_valid[2] && read_step[2][0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      operand_valid <= 1'b0;
      operand_high  <= 1'b0;
    end else begin
      operand_valid <= row_arrived || (operand_valid && !operand_high);
      operand_high  <= !row_arrived && operand_valid && !operand_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_load    <= '0;
      column_load <= '0;
      high_load   <= '0;
    end else begin
      row_load    <= {8{read_valid[1] && read_step[1][0]}};
      column_load <= {8{read_valid[1] && !read_step[1][0]}};
      high_load   <= row_load;
    end
  end

  always_ff @(posedge clk) begin
    if (row_arrived) begin
      operand_word <= read_step[2][2:1];
    end
    for (int k = 0; k < 8; k++) begin
      if (column_load[k]) begin
        column_low_held[8*k +: 8]  <= ks_rdata[2][8*k +: 8];
        column_high_held[8*k +: 8] <= ks_rdata[2][64+8*k +: 8];
      end
      if (row_load[k]) begin
        operand_row[8*k +: 8]    <= ks_rdata[3][8*k +: 8];
        row_high_held[8*k +: 8]  <= ks_rdata[3][64+8*k +: 8];
        operand_column[8*k +: 8] <= column_low_held[8*k +: 8];
      end else if (high_load[k]) begin
        operand_row[8*k +: 8]    <= row_high_held[8*k +: 8];
        operand_column[8*k +: 8] <= column_high_held[8*k +: 8];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Multiply and accumulate
  // ------------------------------------------------------------------------

  // Each 8 x 8 product is formed as two products of the even-token byte with
  // two radix-4 digits of the odd-token byte each, the low one over bits 3:0
  // and the high one over bits 7:3, so that r*c = low + 16*high. A digit
  // selects 0, r or 2r, inverted with a carry for a negative digit. The
  // low and high products are summed in trees of their own, which join in
  // the fourth adder level, then the accumulator.
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [11:0] product_low [8];
  logic signed [11:0] product_high [8];
  logic               pair_valid;
  logic               pair_first;
  logic               pair_last;
  logic signed [12:0] pair_low [4];
  logic signed [12:0] pair_high [4];
  logic               quad_valid;
  logic               quad_first;
  logic               quad_last;
  logic signed [13:0] quad_low [2];
  logic signed [13:0] quad_high [2];
  logic               half_valid;
  logic               half_first;
  logic               half_last;
  logic signed [14:0] half_low;
  logic signed [14:0] half_high;
  logic               octet_valid;
  logic               octet_first;
  logic               octet_last;
  logic signed [18:0] octet_sum;
  logic signed [20:0] accumulator;
  logic               cosine_valid;

  // Multiple of the row byte for the digit {b[2k+1], b[2k], b[2k-1]}
  function automatic logic [11:0] digit_multiple(input logic [7:0] row_byte, input logic [2:0] digit);
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: digit_multiple = {{4{row_byte[7]}}, row_byte};
      3'b011, 3'b100:                 digit_multiple = {{3{row_byte[7]}}, row_byte, 1'b0};
      default:                        digit_multiple = '0;
    endcase
  endfunction

  function automatic logic [11:0] digit_pair(input logic [7:0] row_byte, input logic [2:0] digit_low,
                                             input logic [2:0] digit_high);
    logic [11:0] term_low;
    logic [11:0] term_high;
    term_low   = digit_multiple(row_byte, digit_low) ^ {12{digit_low[2]}};
    term_high  = digit_multiple(row_byte, digit_high) ^ {12{digit_high[2]}};
    digit_pair = term_low + {term_high[9:0], 2'b00} + 12'(digit_low[2]) + {9'd0, digit_high[2], 2'b00};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      product_valid <= 1'b0;
      pair_valid    <= 1'b0;
      quad_valid    <= 1'b0;
      half_valid    <= 1'b0;
      octet_valid   <= 1'b0;
      cosine_valid  <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      pair_valid    <= product_valid;
      quad_valid    <= pair_valid;
      half_valid    <= quad_valid;
      octet_valid   <= half_valid;
      cosine_valid  <= octet_valid && octet_last;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_valid && !operand_high && (operand_word == 2'd0);
    product_last  <= operand_valid && operand_high && (operand_word == 2'd3);
    for (int k = 0; k < 8; k++) begin
      product_low[k]  <= digit_pair(operand_row[8*k +: 8], {operand_column[8*k +: 2], 1'b0},
                                    operand_column[8*k+1 +: 3]);
      product_high[k] <= digit_pair(operand_row[8*k +: 8], operand_column[8*k+3 +: 3],
                                    operand_column[8*k+5 +: 3]);
    end

    pair_first <= product_first;
    pair_last  <= product_last;
    for (int g = 0; g < 4; g++) begin
      pair_low[g]  <= 13'(product_low[2*g]) + 13'(product_low[2*g+1]);
      pair_high[g] <= 13'(product_high[2*g]) + 13'(product_high[2*g+1]);
    end

    quad_first <= pair_first;
    quad_last  <= pair_last;
    for (int h = 0; h < 2; h++) begin
      quad_low[h]  <= 14'(pair_low[2*h]) + 14'(pair_low[2*h+1]);
      quad_high[h] <= 14'(pair_high[2*h]) + 14'(pair_high[2*h+1]);
    end

    half_first <= quad_first;
    half_last  <= quad_last;
    half_low   <= 15'(quad_low[0]) + 15'(quad_low[1]);
    half_high  <= 15'(quad_high[0]) + 15'(quad_high[1]);

    octet_first <= half_first;
    octet_last  <= half_last;
    octet_sum   <= 19'(half_low) + (19'(half_high) <<< 4);

    if (octet_valid) begin
      if (octet_first) begin
        accumulator <= 21'(octet_sum);
      end else begin
        accumulator <= accumulator + 21'(octet_sum);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Signed square
  // ------------------------------------------------------------------------

  // |c| is at most 64 * 127^2, so it fits 20 bits. A cosine comes every
  // eight cycles, so its square is formed from six 10 x 5 products of its
  // halves, one a cycle, each added into a 40-bit sum at its weight. q =
  // (c*|c|) >>> 14 is then kept as the floor m of c^2 / 2^14 and a flag for
  // a non-zero fraction.
  logic        magnitude_valid;
  logic        magnitude_negative;
  logic [19:0] magnitude;
  logic [5:0]  factor_load;
  logic [5:0]  factor_step;
  logic [9:0]  factor_wide;
  logic [4:0]  factor_narrow;
  logic [5:0]  product_step;
  logic [14:0] part;
  logic [39:0] part_weighted;
  logic [39:0] square;
  logic        square_valid;
  logic        square_negative;
  logic        quotient_valid;
  logic        quotient_negative;
  logic [25:0] quotient_floor;
  logic        quotient_fraction;
  logic        denominator_valid;
  logic [26:0] denominator;
  logic [26:0] floor_wide;

  assign factor_load = {factor_step[4:0], magnitude_valid};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      magnitude_valid   <= 1'b0;
      factor_step       <= '0;
      product_step      <= '0;
      square_valid      <= 1'b0;
      quotient_valid    <= 1'b0;
      denominator_valid <= 1'b0;
    end else begin
      magnitude_valid   <= cosine_valid;
      factor_step       <= factor_load;
      product_step      <= factor_step;
      square_valid      <= product_step[5];
      quotient_valid    <= square_valid;
      denominator_valid <= quotient_valid;
    end
  end

  // Product k: wide factor, narrow factor, weight
  //   0: hi, hi[4:0], 20    1: hi, hi[9:5], 25    2: hi, lo[4:0], 11
  //   3: hi, lo[9:5], 16    4: lo, lo[4:0], 0     5: lo, lo[9:5], 5
  always_comb begin
    part_weighted = '0;
    for (int k = 0; k < 6; k++) begin
      if (product_step[k]) begin
        case (k)
          0:       part_weighted = {5'd0, part, 20'd0};
          1:       part_weighted = {part, 25'd0};
          2:       part_weighted = {14'd0, part, 11'd0};
          3:       part_weighted = {9'd0, part, 16'd0};
          4:       part_weighted = {25'd0, part};
          default: part_weighted = {20'd0, part, 5'd0};
        endcase
      end
    end
  end

  assign floor_wide = {1'b0, quotient_floor};

  always_ff @(posedge clk) begin
    if (cosine_valid) begin
      magnitude_negative <= accumulator[20];
      magnitude          <= accumulator[20] ? 20'(-accumulator) : accumulator[19:0];
    end
    if (magnitude_valid) begin
      square_negative <= magnitude_negative;
    end

    if (factor_load[0]) begin
      factor_wide <= magnitude[19:10];
    end else if (factor_load[4]) begin
      factor_wide <= magnitude[9:0];
    end
    if (factor_load[0]) begin
      factor_narrow <= magnitude[14:10];
    end else if (factor_load[1]) begin
      factor_narrow <= magnitude[19:15];
    end else if (factor_load[2] || factor_load[4]) begin
      factor_narrow <= magnitude[4:0];
    end else if (factor_load[3] || factor_load[5]) begin
      factor_narrow <= magnitude[9:5];
    end

    part <= factor_wide * factor_narrow;

    if (product_step[0]) begin
      square <= part_weighted;
    end else if (product_step != '0) begin
      square <= square + part_weighted;
    end

    quotient_negative <= square_negative;
    quotient_floor    <= square[39:14];
    quotient_fraction <= (square[13:0] != '0);

    // d = q + 16, where q = -ceil(c^2 / 2^14) for negative c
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
  // Result register
  // ------------------------------------------------------------------------

  // The finished quotient is signed and saturated here and registered, so
  // the lane write below starts from registers.
  logic        divider_finished;
  logic        finished_select;
  logic [14:0] finished_quotient;
  logic [15:0] finished_term;
  logic        result_valid;
  logic [15:0] result;

  assign divider_finished  = divider_done[0] || divider_done[1];
  assign finished_select   = divider_done[1];
  assign finished_quotient = divider_quotient[finished_select];

  always_comb begin
    if (divider_saturated[finished_select]) begin
      finished_term = divider_negative[finished_select] ? 16'h8000 : 16'h7fff;
    end else if (divider_negative[finished_select]) begin
      finished_term = -{1'b0, finished_quotient};
    end else begin
      finished_term = {1'b0, finished_quotient};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= divider_finished;
    end
  end

  always_ff @(posedge clk) begin
    result <= finished_term;
  end

  // ------------------------------------------------------------------------
  // Working-set words
  // ------------------------------------------------------------------------

  // Term u of row a and column b is lane b mod 8 of the word at address
  // 8*(a mod 32) + b/8 of working bank a/32. Results come in pair order, so
  // their row and column are counted here.
  logic [5:0]   result_row;
  logic [5:0]   result_column;
  logic         result_row_end;
  logic [127:0] term_word;
  logic [7:0]   write_lanes;
  logic         write_pending;
  logic [5:0]   write_row;
  logic [2:0]   write_block;
  logic         write_final;

  // Each lane has its own copy of the write flag to gate and clear its part
  // of the word, which keeps the flag's fan-out low.
  assign result_row_end = (result_column == last_column);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      result_row    <= '0;
      result_column <= '0;
      write_pending <= 1'b0;
      write_lanes   <= '0;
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
        write_pending <= 1'b0;
        write_lanes   <= '0;
        done          <= write_final;
      end else if (result_valid) begin
        if (result_row_end) begin
          result_column <= '0;
          result_row    <= result_row + 1'b1;
        end else begin
          result_column <= result_column + 1'b1;
        end
        if (result_column[2:0] == 3'd7 || result_row_end) begin
          write_pending <= 1'b1;
          write_lanes   <= '1;
          write_row     <= result_row;
          write_block   <= result_column[5:3];
          write_final   <= result_row_end && (result_row == last_row);
        end
      end
    end
  end

  // The word is cleared by its own write, so lanes past the last column of
  // a row stay zero. It is idle between passes, and the layer clear leaves
  // it alone.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n || write_lanes[k]) begin
        term_word[16*k +: 16] <= '0;
      end else if (result_valid && result_column[2:0] == 3'(k)) begin
        term_word[16*k +: 16] <= result;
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
    end
    for (int k = 0; k < 8; k++) begin
      wk_wdata[16*k +: 16] = write_lanes[k] ? term_word[16*k +: 16] : 16'd0;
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

  // Divider turns and read enables
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !clear) begin
      assert (read_ce == (running ? (step[0] ? 2'b01 : 2'b10) : 2'b00));
      assert (!(cosine_valid && (magnitude_valid || factor_step[4:0] != '0)));
      assert (row_load[0] == row_arrived && column_load[0] == column_arrived);
      assert (high_load[0] == (operand_valid && !operand_high && !row_arrived));
      assert (!(divider_done[0] && divider_done[1]));
      assert (!(result_valid && write_pending));
    end
    if (rst_n && reset_seen && start) begin
      assert (term_word == '0);
    end
  end
`endif

endmodule
