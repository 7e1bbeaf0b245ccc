// ==========================================================================
// vte_key_norm.sv
// Normalized INT8 keys from the key sums
// ==========================================================================

module vte_key_norm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         start,
  input  logic [7:0]   tokens,
  output logic         done,
  output logic [3:0]   ks_ce,
  output logic         ks_we,
  output logic [7:0]   ks_addr,
  output logic [127:0] ks_wdata,
  input  logic [127:0] ks_rdata [4]
);

  typedef enum logic [2:0] {
    IDLE,
    SQUARES,
    ROOT,
    INVERSE,
    SCALE,
    NEXT
  } state_t;

  state_t     state;
  logic [6:0] token;
  logic [6:0] count;
  logic [6:0] next_token;
  logic       token_left;

  // ------------------------------------------------------------------------
  // Key-sum reads
  // ------------------------------------------------------------------------

  // Both passes read the eight key-sum words of the token, one every eight
  // cycles, and take one channel a cycle from the word. A pass reads where
  // count mod 8 is 0 below 64. The read flag and its bank are registered
  // from the state and count of the cycle before, so the chip enables leave
  // registers.
  logic       root_start;
  logic       inverse_done;
  logic [2:0] words_written;
  logic [6:0] count_next;
  logic       read_next;
  logic [1:0] read_bank_next;
  logic       read;
  logic [3:0] read_ce;
  logic [2:0] read_word;
  logic [2:0] stage_word [3];
  logic       stage_valid [3];

  assign count_next = count + 1'b1;
  assign read_word  = count[5:3];

  always_comb begin
    read_bank_next = {token[0], count_next[5]};
    case (state)
      IDLE: begin
        read_next      = start && (tokens >= 8'd2);
        read_bank_next = 2'b10;
      end
      SQUARES: begin
        read_next = !root_start && (count_next[2:0] == 3'd0) && !count_next[6];
      end
      INVERSE: begin
        read_next      = inverse_done;
        read_bank_next = {token[0], 1'b0};
      end
      SCALE: begin
        read_next = (words_written != 3'd4) && !count[6] && (count_next[2:0] == 3'd0) && !count_next[6];
      end
      NEXT: begin
        read_next      = token_left;
        read_bank_next = {next_token[0], 1'b0};
      end
      default: begin
        read_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read    <= 1'b0;
      read_ce <= '0;
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      read <= read_next;
      for (int b = 0; b < 4; b++) begin
        read_ce[b] <= read_next && (read_bank_next == 2'(b));
      end
      stage_valid[0] <= read;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_word[0] <= read_word;
    stage_word[1] <= stage_word[0];
    stage_word[2] <= stage_word[1];
  end

  // ------------------------------------------------------------------------
  // Channel buffer
  // ------------------------------------------------------------------------

  // Key sums of three INT8 keys lie within -384 .. 381, so ten bits of each
  // 16-bit channel carry the whole value. A word is loaded into lanes 1 to 8
  // and shifted down, and the arithmetic takes its channel from lane 0 in
  // the cycle after each shift, so lane 0 is fed only by lane 1. The bank
  // select is registered a cycle before the data returns.
  logic [9:0] lane [9];
  logic [3:0] return_select;
  logic [3:0] lanes_left;
  logic       shift;
  logic       take;

  assign shift = (lanes_left != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lanes_left <= '0;
      take       <= 1'b0;
    end else begin
      take <= shift;
      if (stage_valid[2]) begin
        lanes_left <= 4'd8;
      end else if (shift) begin
        lanes_left <= lanes_left - 1'b1;
      end
    end
  end

  logic [127:0] returned;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      return_select[b] <= ({token[0], stage_word[1][2]} == 2'(b));
    end
  end

  always_comb begin
    returned = '0;
    for (int b = 0; b < 4; b++) begin
      returned = returned | ({128{return_select[b]}} & ks_rdata[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      lane[0] <= lane[1];
    end
    if (stage_valid[2]) begin
      for (int k = 1; k < 9; k++) begin
        lane[k] <= returned[16*(k-1) +: 10];
      end
    end else if (shift) begin
      for (int k = 1; k < 8; k++) begin
        lane[k] <= lane[k+1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sum of squares
  // ------------------------------------------------------------------------

  // The square is formed from the signed channel and its two five-bit
  // slices, the lower one unsigned, so no magnitude is needed.
  logic               square_valid;
  logic signed [15:0] square_low;
  logic signed [15:0] square_high;
  logic [23:0]        square_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= take && (state == SQUARES);
    end
  end

  always_ff @(posedge clk) begin
    square_low  <= $signed(lane[0]) * $signed({1'b0, lane[0][4:0]});
    square_high <= $signed(lane[0]) * $signed(lane[0][9:5]);
    if (state == IDLE || state == NEXT) begin
      square_sum <= '0;
    end else if (square_valid) begin
      square_sum <= square_sum + 24'(square_low) + (24'(square_high) << 5);
    end
  end

  // ------------------------------------------------------------------------
  // Length and inverse
  // ------------------------------------------------------------------------

  logic        root_done;
  logic [11:0] root;
  logic [11:0] length;
  logic        inverse_start;
  logic [22:0] inverse;

  assign length = (root == '0) ? 12'd1 : root;

  vte_serial_isqrt #(
    .ROOT_BITS (12)
  ) u_isqrt (
    .clk   (clk),
    .rst_n (rst_n),
    .start (root_start),
    .value (square_sum),
    .done  (root_done),
    .root  (root)
  );

  vte_bounded_divider #(
    .DIVISOR_WIDTH  (12),
    .QUOTIENT_WIDTH (23)
  ) u_inverse (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (inverse_start),
    .dividend (35'(1) << 22),
    .divisor  (length),
    .done     (inverse_done),
    .quotient (inverse)
  );

  // ------------------------------------------------------------------------
  // Scaling
  // ------------------------------------------------------------------------

  // |KS[c]| <= len and inv <= 2^22/len, so the product lies within -2^22 ..
  // 2^22 and is formed exactly modulo 2^24. The channel is taken in base-4
  // digits, the lower four unsigned and the top one signed, and each digit
  // selects 0, 1, 2 or 3 times the inverse, with three times the inverse
  // formed once a token. Pairs of digits are summed in the first stage, all
  // terms with the rounding bit in the second, and the result is clamped
  // into the key word in the third.
  logic               scale_valid;
  logic               sum_valid;
  logic [23:0]        inverse_three;
  logic [23:0]        multiple [4];
  logic [23:0]        low_sum;
  logic [19:0]        high_sum;
  logic [15:0]        top_term;
  logic [23:0]        product;
  logic signed [8:0]  rounded;
  logic [7:0]         normalized;
  logic [5:0]         byte_count;
  logic [127:0]       key_word;
  logic               write_pending;
  logic [1:0]         write_word;
  logic [7:0]         write_lanes;
  logic [3:0]         write_ce;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      scale_valid <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      scale_valid <= take && (state == SCALE);
      sum_valid   <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_done) begin
      inverse_three <= 24'(inverse) + {inverse, 1'b0};
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      case (lane[0][2*d +: 2])
        2'd0:    multiple[d] = '0;
        2'd1:    multiple[d] = 24'(inverse);
        2'd2:    multiple[d] = {inverse, 1'b0};
        default: multiple[d] = inverse_three;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    low_sum  <= multiple[0] + {multiple[1][21:0], 2'b00};
    high_sum <= multiple[2][19:0] + {multiple[3][17:0], 2'b00};
    case (lane[0][9:8])
      2'd0:    top_term <= '0;
      2'd1:    top_term <= inverse[15:0];
      2'd2:    top_term <= -{inverse[14:0], 1'b0};
      default: top_term <= -inverse[15:0];
    endcase
    product <= low_sum + {high_sum, 4'd0} + {top_term, 8'd0} + 24'd16384;
  end

  assign rounded = 9'(product >> 15);

  always_comb begin
    if (rounded > 9'sd127) begin
      normalized = 8'd127;
    end else if (rounded < -9'sd127) begin
      normalized = 8'h81;
    end else begin
      normalized = rounded[7:0];
    end
  end

  // Channel c goes to byte c mod 16 of word c / 16
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      key_word <= {normalized, key_word[127:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || state == NEXT) begin
      byte_count    <= '0;
      write_pending <= 1'b0;
      write_lanes   <= '0;
      write_ce      <= '0;
      write_word    <= '0;
      words_written <= '0;
    end else begin
      if (sum_valid) begin
        byte_count <= byte_count + 1'b1;
      end
      if (sum_valid && byte_count[3:0] == 4'd15) begin
        write_pending <= 1'b1;
        write_lanes   <= '1;
        write_ce      <= token[0] ? 4'b0100 : 4'b1000;
        write_word    <= byte_count[5:4];
      end else if (write_pending) begin
        write_pending <= 1'b0;
        write_lanes   <= '0;
        write_ce      <= '0;
        words_written <= words_written + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------------

  // The normalized key of an odd token t replaces its key-sum words 0 to 3
  // in bank 2, and that of an even token t replaces words 4 to 7 of token
  // t+1 in bank 3, which has been normalized before. The similarity pass then
  // finds both keys of a pair in banks 2 and 3. Word m is written only after
  // key-sum words 0 to 2m+1 of the token have been read, and a write falls
  // seven cycles after a read slot, so it never meets a read. Each lane of
  // the write data has its own copy of the write flag.
  assign ks_ce = read_ce | write_ce;
  assign ks_we = write_pending;

  always_comb begin
    ks_addr = '0;
    if (read) begin
      ks_addr = {token[6:1], read_word[1:0]};
    end
    if (write_pending) begin
      ks_addr = {token[6:1], write_word};
    end
    for (int k = 0; k < 8; k++) begin
      ks_wdata[16*k +: 16] = write_lanes[k] ? key_word[16*k +: 16] : 16'd0;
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

  // Reads and writes apart
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(read && write_pending));
      assert (read_ce == (read ? 4'(1) << {token[0], read_word[2]} : 4'd0));
    end
  end
`endif

  // ------------------------------------------------------------------------
  // Token loop
  // ------------------------------------------------------------------------

  // Tokens are taken in the order 1, 3, 2, 5, 4, ..., each odd token ahead
  // of the even one below it, up to T-1.
  always_comb begin
    if (token == 7'd1) begin
      next_token = (tokens > 8'd3) ? 7'd3 : 7'd2;
      token_left = (tokens > 8'd2);
    end else if (token[0]) begin
      next_token = token - 1'b1;
      token_left = 1'b1;
    end else begin
      next_token = ({1'b0, token} + 8'd3 < tokens) ? token + 7'd3 : token + 7'd2;
      token_left = ({1'b0, token} + 8'd2 < tokens);
    end
  end

  assign root_start    = (state == SQUARES) && (count == 7'd72);
  assign inverse_start = (state == ROOT) && root_done;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      token <= '0;
      count <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            token <= 7'd1;
            count <= '0;
            if (tokens < 8'd2) begin
              done <= 1'b1;
            end else begin
              state <= SQUARES;
            end
          end
        end
        SQUARES: begin
          count <= count + 1'b1;
          if (root_start) begin
            state <= ROOT;
          end
        end
        ROOT: begin
          count <= '0;
          if (inverse_start) begin
            state <= INVERSE;
          end
        end
        INVERSE: begin
          if (inverse_done) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          if (!count[6]) begin
            count <= count + 1'b1;
          end
          if (words_written == 3'd4) begin
            state <= NEXT;
          end
        end
        NEXT: begin
          count <= '0;
          token <= next_token;
          if (token_left) begin
            state <= SQUARES;
          end else begin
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

endmodule
