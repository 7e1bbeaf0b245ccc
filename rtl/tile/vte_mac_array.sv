// ==========================================================================
// vte_mac_array.sv
// Two rows of INT8 multipliers with dot and weighted-sum modes
// ==========================================================================

module vte_mac_array
  import vte_tile_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Control, aligned with the operand registers
  input  logic                    in_valid,
  input  logic                    in_weighted,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [1:0]              in_sub,
  input  logic                    in_preload,
  input  logic [1:0]              in_preload_lane,
  input  logic [TAG_WIDTH-1:0]    in_tag,

  // Operands
  input  logic [127:0]            row_operand [2],
  input  logic [127:0]            shared_operand,
  input  logic [127:0]            partial_operand [2],
  input  logic [7:0]              row_scalar [2],

  // Dot products, one per row
  output logic                    dot_valid,
  output logic [TAG_WIDTH-1:0]    dot_tag,
  output logic signed [31:0]      dot_result [2],

  // Weighted sums, LANES per row
  output logic                    sum_valid,
  output logic [TAG_WIDTH-1:0]    sum_tag,
  output logic signed [23:0]      sum_result [2][LANES]
);

  localparam int GROUPS = LANES / 4;

  // A dot product sums at most 768 products of at most 2^14 (FC2 over its
  // four hidden quarters), so its magnitude stays below 2^24 and 25 bits
  // hold it exactly.
  localparam int ACC_BITS = 25;

  // ------------------------------------------------------------------------
  // Stage 1: lane select into the operand registers
  // ------------------------------------------------------------------------

  logic signed [7:0]  row_lane    [2][LANES];
  logic signed [7:0]  shared_lane [LANES];
  logic signed [7:0]  row_op_q    [2][LANES];
  logic signed [7:0]  shared_op_q [LANES];

  // Only the sub-word indexes that exist at this lane count are decoded
  logic [1:0] sub;

  assign sub = in_sub & 2'(SUBS - 1);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      shared_lane[l] = shared_operand[(32'(sub) * LANES + l) * 8 +: 8];
      for (int r = 0; r < 2; r++) begin
        if (in_weighted) begin
          row_lane[r][l] = row_scalar[r];
        end else begin
          row_lane[r][l] = row_operand[r][(32'(sub) * LANES + l) * 8 +: 8];
        end
      end
    end
  end

  logic operand_clk;

  vte_clk_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    row_op_q    <= row_lane;
    shared_op_q <= shared_lane;
  end

  // Control pipeline
  logic                 valid_q    [1:4];
  logic                 weighted_q [1:4];
  logic                 first_q    [1:4];
  logic                 last_q     [1:4];
  logic                 preload_q  [1:2];
  logic [1:0]           lane_q     [1:2];
  logic [TAG_WIDTH-1:0] tag_q      [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[1] <= in_valid;
      valid_q[2] <= valid_q[1];
      valid_q[3] <= valid_q[2] & ~weighted_q[2];
      valid_q[4] <= valid_q[3];
    end
  end

  always_ff @(posedge clk) begin
    weighted_q[1] <= in_weighted;
    first_q[1]    <= in_first;
    last_q[1]     <= in_last;
    preload_q[1]  <= in_preload;
    lane_q[1]     <= in_preload_lane;
    tag_q[1]      <= in_tag;
    preload_q[2]  <= preload_q[1];
    lane_q[2]     <= lane_q[1];
    for (int s = 2; s <= 4; s++) begin
      weighted_q[s] <= weighted_q[s-1];
      first_q[s]    <= first_q[s-1];
      last_q[s]     <= last_q[s-1];
      tag_q[s]      <= tag_q[s-1];
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: multiply
  // ------------------------------------------------------------------------

  logic signed [15:0] product_d [2][LANES];
  logic signed [15:0] product_q [2][LANES];
  logic               product_clk;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < LANES; l++) begin
        product_d[r][l] = row_op_q[r][l] * shared_op_q[l];
      end
    end
  end

  vte_clk_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= product_d;
  end

  // ------------------------------------------------------------------------
  // Dot mode: two tree stages and the accumulator
  // ------------------------------------------------------------------------

  logic signed [17:0]         group_sum_d [2][GROUPS];
  logic signed [17:0]         group_sum_q [2][GROUPS];
  logic signed [19:0]         tree_sum_d  [2];
  logic signed [19:0]         tree_sum_q  [2];
  logic signed [ACC_BITS-1:0] preload_word_q  [2];
  logic signed [ACC_BITS-1:0] preload_value_q [2];
  logic signed [ACC_BITS-1:0] accumulator [2];
  logic                       tree_clk;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_sum_d[r][g] = 18'(product_q[r][4*g]) + 18'(product_q[r][4*g+1])
                          + 18'(product_q[r][4*g+2]) + 18'(product_q[r][4*g+3]);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      tree_sum_d[r] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        tree_sum_d[r] = tree_sum_d[r] + 20'(group_sum_q[r][g]);
      end
    end
  end

  vte_clk_gate u_tree_gate (
    .clk         (clk),
    .enable      (valid_q[2] | valid_q[3]),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  // The preload word is picked a stage ahead and added in the second tree
  // stage, so the accumulator stage only chooses between two sums
  always_ff @(posedge tree_clk) begin
    group_sum_q <= group_sum_d;
    tree_sum_q  <= tree_sum_d;
    for (int r = 0; r < 2; r++) begin
      if (first_q[2] && preload_q[2]) begin
        preload_word_q[r] <= ACC_BITS'(partial_operand[r][lane_q[2] * 32 +: 32]);
      end else begin
        preload_word_q[r] <= '0;
      end
      preload_value_q[r] <= preload_word_q[r] + ACC_BITS'(tree_sum_d[r]);
    end
  end

  logic accumulator_clk;

  vte_clk_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (valid_q[4]),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int r = 0; r < 2; r++) begin
      if (first_q[4]) begin
        accumulator[r] <= preload_value_q[r];
      end else begin
        accumulator[r] <= accumulator[r] + ACC_BITS'(tree_sum_q[r]);
      end
    end
  end

  logic                 dot_done_q;
  logic [TAG_WIDTH-1:0] dot_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_done_q <= 1'b0;
    end else begin
      dot_done_q <= valid_q[4] & last_q[4];
    end
  end

  always_ff @(posedge clk) begin
    dot_tag_q <= tag_q[4];
  end

  assign dot_valid = dot_done_q;
  assign dot_tag   = dot_tag_q;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      dot_result[r] = 32'(accumulator[r]);
    end
  end

  // ------------------------------------------------------------------------
  // Weighted-sum mode: one accumulator per lane
  // ------------------------------------------------------------------------

  // A weighted sum adds at most 128 products of a probability (at most 127)
  // and a V value, so its magnitude stays below 2^21 and 22 bits hold it.
  localparam int SUM_BITS = 22;

  logic signed [SUM_BITS-1:0] lane_sum [2][LANES];
  logic                 sum_clk;
  logic                 sum_enable;
  logic                 sum_done_q;
  logic [TAG_WIDTH-1:0] sum_tag_q;

  assign sum_enable = valid_q[2] & weighted_q[2];

  vte_clk_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // The first flag is kept once per row and four lanes, since it selects
  // every accumulator
  localparam int FIRST_COPIES = 2 * GROUPS;

  logic [FIRST_COPIES-1:0] sum_first_q;

  always_ff @(posedge clk) begin
    sum_first_q <= {FIRST_COPIES{first_q[1]}};
  end

  always_ff @(posedge sum_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < LANES; l++) begin
        if (sum_first_q[r * GROUPS + l / 4]) begin
          lane_sum[r][l] <= SUM_BITS'(product_q[r][l]);
        end else begin
          lane_sum[r][l] <= lane_sum[r][l] + SUM_BITS'(product_q[r][l]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done_q <= 1'b0;
    end else begin
      sum_done_q <= sum_enable & last_q[2];
    end
  end

  always_ff @(posedge clk) begin
    sum_tag_q <= tag_q[2];
  end

  assign sum_valid  = sum_done_q;
  assign sum_tag    = sum_tag_q;
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < LANES; l++) begin
        sum_result[r][l] = 24'(lane_sum[r][l]);
      end
    end
  end

endmodule
