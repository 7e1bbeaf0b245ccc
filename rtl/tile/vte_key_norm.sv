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
  logic [6:0] last_token;
  logic [6:0] count;

  // ------------------------------------------------------------------------
  // Key-sum reads
  // ------------------------------------------------------------------------

  // Both passes read the eight key-sum words of the token, one every eight
  // cycles, and take one channel a cycle from the word.
  logic       pass;
  logic       read;
  logic [2:0] read_word;
  logic [2:0] stage_word [3];
  logic       stage_valid [3];
  logic [1:0] return_bank;

  assign pass      = (state == SQUARES || state == SCALE);
  assign read      = pass && (count[2:0] == 3'd0) && !count[6];
  assign read_word = count[5:3];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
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

  assign return_bank = {token[0], stage_word[2][2]};

  // ------------------------------------------------------------------------
  // Channel buffer
  // ------------------------------------------------------------------------

  // Key sums of three INT8 keys lie within -384 .. 381, so ten bits of each
  // 16-bit channel carry the whole value.
  logic [9:0] lane [8];
  logic [3:0] lanes_left;
  logic       take;

  assign take = (lanes_left != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lanes_left <= '0;
    end else if (stage_valid[2]) begin
      lanes_left <= 4'd8;
    end else if (take) begin
      lanes_left <= lanes_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      for (int k = 0; k < 8; k++) begin
        lane[k] <= ks_rdata[return_bank][16*k +: 10];
      end
    end else if (take) begin
      for (int k = 0; k < 7; k++) begin
        lane[k] <= lane[k+1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sum of squares
  // ------------------------------------------------------------------------

  logic        square_valid;
  logic [14:0] square_low;
  logic [14:0] square_high;
  logic [23:0] square_sum;
  logic [9:0]  magnitude;

  assign magnitude = lane[0][9] ? -lane[0] : lane[0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= take && (state == SQUARES);
    end
  end

  always_ff @(posedge clk) begin
    square_low  <= magnitude * magnitude[4:0];
    square_high <= magnitude * magnitude[9:5];
    if (state == IDLE || state == NEXT) begin
      square_sum <= '0;
    end else if (square_valid) begin
      square_sum <= square_sum + 24'(square_low) + (24'(square_high) << 5);
    end
  end

  // ------------------------------------------------------------------------
  // Length and inverse
  // ------------------------------------------------------------------------

  logic        root_start;
  logic        root_done;
  logic [11:0] root;
  logic [11:0] length;
  logic        inverse_start;
  logic        inverse_done;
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

  // The product is formed from four 10 x 6 products of the inverse's
  // slices, summed in the next stage and rounded and clamped in the one
  // after.
  logic               scale_valid;
  logic               sum_valid;
  logic signed [16:0] part [4];
  logic signed [33:0] part_wide [4];
  logic signed [33:0] product;
  logic signed [33:0] product_rounded;
  logic signed [18:0] rounded;
  logic [7:0]         normalized;
  logic [5:0]         byte_count;
  logic [127:0]       key_word;
  logic               write_pending;
  logic [1:0]         write_word;
  logic [2:0]         words_written;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      scale_valid <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      scale_valid <= take && (state == SCALE);
      sum_valid   <= scale_valid;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_wide[p] = 34'(part[p]);
    end
  end

  always_ff @(posedge clk) begin
    part[0] <= $signed(lane[0]) * $signed({1'b0, inverse[5:0]});
    part[1] <= $signed(lane[0]) * $signed({1'b0, inverse[11:6]});
    part[2] <= $signed(lane[0]) * $signed({1'b0, inverse[17:12]});
    part[3] <= $signed(lane[0]) * $signed({2'b00, inverse[22:18]});
    product <= part_wide[0] + (part_wide[1] <<< 6) + (part_wide[2] <<< 12) + (part_wide[3] <<< 18);
  end

  assign product_rounded = (product + 34'sd16384) >>> 15;
  assign rounded         = product_rounded[18:0];

  always_comb begin
    if (rounded > 19'sd127) begin
      normalized = 8'd127;
    end else if (rounded < -19'sd127) begin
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
      write_word    <= '0;
      words_written <= '0;
    end else begin
      if (sum_valid) begin
        byte_count <= byte_count + 1'b1;
      end
      if (sum_valid && byte_count[3:0] == 4'd15) begin
        write_pending <= 1'b1;
        write_word    <= byte_count[5:4];
      end else if (write_pending && !read) begin
        write_pending <= 1'b0;
        words_written <= words_written + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------------

  // The normalized key replaces key-sum words 0 to 3 of its token. Word m is
  // written only after key-sum words 0 to 2m+1 have been read.
  always_comb begin
    ks_ce    = '0;
    ks_we    = 1'b0;
    ks_addr  = '0;
    ks_wdata = '0;
    if (read) begin
      ks_ce[{token[0], read_word[2]}] = 1'b1;
      ks_addr                         = {token[6:1], read_word[1:0]};
    end else if (write_pending) begin
      ks_ce[{token[0], 1'b0}] = 1'b1;
      ks_we                   = 1'b1;
      ks_addr                 = {token[6:1], write_word};
      ks_wdata                = key_word;
    end
  end

  // ------------------------------------------------------------------------
  // Token loop
  // ------------------------------------------------------------------------

  assign root_start    = (state == SQUARES) && (count == 7'd72);
  assign inverse_start = (state == ROOT) && root_done;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state      <= IDLE;
      token      <= '0;
      last_token <= '0;
      count      <= '0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            token      <= 7'd1;
            last_token <= 7'(tokens - 8'd1);
            count      <= '0;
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
          token <= token + 1'b1;
          if (token == last_token) begin
            state <= IDLE;
            done  <= 1'b1;
          end else begin
            state <= SQUARES;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
