// ==========================================================================
// vte_merge_unit.sv
// Merge scoring beside the last head's attention
// ==========================================================================

module vte_merge_unit (
  input  logic         clk,
  input  logic         rst_n,

  // Layer control
  input  logic         layer_start,
  input  logic [7:0]   tokens,
  input  logic [4:0]   merge_count,
  input  logic         last_head,
  input  logic         keys_done,
  input  logic         working_free,
  input  logic         attention_done,
  output logic         merge_ready,

  // K projection output
  input  logic         k_valid,
  input  logic [1:0]   k_head,
  input  logic [6:0]   k_token,
  input  logic [1:0]   k_word,
  input  logic [127:0] k_data,

  // Class-token probabilities
  input  logic         prob_valid,
  output logic         prob_ready,
  input  logic         prob_row,
  input  logic [6:0]   prob_index,
  input  logic [6:0]   prob_value,

  // Key-sum banks
  output logic [3:0]   ks_ce,
  output logic         ks_we,
  output logic [7:0]   ks_addr,
  output logic [127:0] ks_wdata,
  input  logic [127:0] ks_rdata [4],

  // Working set
  output logic [5:0]   wk_ce,
  output logic         wk_we,
  output logic [7:0]   wk_addr,
  output logic [127:0] wk_wdata,
  input  logic [127:0] wk_rdata [6],

  // Importance memory
  output logic         im_ce,
  output logic         im_we,
  output logic [6:0]   im_addr,
  output logic [63:0]  im_wdata,
  input  logic [63:0]  im_rdata,

  // Sorted list
  output logic [15:0]  list_valid,
  output logic [6:0]   list_src [16],
  output logic [6:0]   list_dst [16]
);

  // ------------------------------------------------------------------------
  // Layer progress
  // ------------------------------------------------------------------------

  // The list is computed in full whatever the merge count, so the count
  // itself is not needed here.
  logic keys_seen;
  logic free_seen;
  logic attention_seen;
  logic norm_started;
  logic norm_finished;
  logic similarity_started;
  logic similarity_finished;
  logic score_started;
  logic norm_start;
  logic norm_done;
  logic similarity_start;
  logic similarity_done;
  logic score_start;
  logic score_done;
  logic key_sum_busy;
  logic importance_busy;

  assign norm_start       = keys_seen && !norm_started && !key_sum_busy;
  assign similarity_start = norm_finished && free_seen && !similarity_started;
  assign score_start      = similarity_finished && attention_seen && !score_started && !importance_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      keys_seen           <= 1'b0;
      free_seen           <= 1'b0;
      attention_seen      <= 1'b0;
      norm_started        <= 1'b0;
      norm_finished       <= 1'b0;
      similarity_started  <= 1'b0;
      similarity_finished <= 1'b0;
      score_started       <= 1'b0;
      merge_ready         <= 1'b0;
    end else begin
      if (keys_done && last_head) begin
        keys_seen <= 1'b1;
      end
      if (working_free && last_head) begin
        free_seen <= 1'b1;
      end
      if (attention_done && last_head) begin
        attention_seen <= 1'b1;
      end
      if (norm_start) begin
        norm_started <= 1'b1;
      end
      if (norm_done) begin
        norm_finished <= 1'b1;
      end
      if (similarity_start) begin
        similarity_started <= 1'b1;
      end
      if (similarity_done) begin
        similarity_finished <= 1'b1;
      end
      if (score_start) begin
        score_started <= 1'b1;
      end
      if (score_done) begin
        merge_ready <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Key sums and normalized keys
  // ------------------------------------------------------------------------

  logic [3:0]   sum_ks_ce;
  logic         sum_ks_we;
  logic [7:0]   sum_ks_addr;
  logic [127:0] sum_ks_wdata;
  logic [3:0]   norm_ks_ce;
  logic         norm_ks_we;
  logic [7:0]   norm_ks_addr;
  logic [127:0] norm_ks_wdata;
  logic [3:0]   similarity_ks_ce;
  logic [7:0]   similarity_ks_addr;

  vte_key_sum u_key_sum (
    .clk      (clk),
    .rst_n    (rst_n),
    .k_valid  (k_valid),
    .k_head   (k_head),
    .k_token  (k_token),
    .k_word   (k_word),
    .k_data   (k_data),
    .ks_ce    (sum_ks_ce),
    .ks_we    (sum_ks_we),
    .ks_addr  (sum_ks_addr),
    .ks_wdata (sum_ks_wdata),
    .ks_rdata (ks_rdata),
    .busy     (key_sum_busy)
  );

  vte_key_norm u_key_norm (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (layer_start),
    .start    (norm_start),
    .tokens   (tokens),
    .done     (norm_done),
    .ks_ce    (norm_ks_ce),
    .ks_we    (norm_ks_we),
    .ks_addr  (norm_ks_addr),
    .ks_wdata (norm_ks_wdata),
    .ks_rdata (ks_rdata)
  );

  // ------------------------------------------------------------------------
  // Similarity terms
  // ------------------------------------------------------------------------

  logic [5:0]   similarity_wk_ce;
  logic         similarity_wk_we;
  logic [7:0]   similarity_wk_addr;
  logic [127:0] similarity_wk_wdata;

  vte_similarity u_similarity (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (layer_start),
    .start    (similarity_start),
    .tokens   (tokens),
    .done     (similarity_done),
    .ks_ce    (similarity_ks_ce),
    .ks_addr  (similarity_ks_addr),
    .ks_rdata (ks_rdata),
    .wk_ce    (similarity_wk_ce),
    .wk_we    (similarity_wk_we),
    .wk_addr  (similarity_wk_addr),
    .wk_wdata (similarity_wk_wdata)
  );

  // ------------------------------------------------------------------------
  // Importance
  // ------------------------------------------------------------------------

  logic        importance_im_ce;
  logic        importance_im_we;
  logic [6:0]  importance_im_addr;
  logic [63:0] importance_im_wdata;

  vte_importance u_importance (
    .clk        (clk),
    .rst_n      (rst_n),
    .prob_valid (prob_valid),
    .prob_ready (prob_ready),
    .prob_row   (prob_row),
    .prob_index (prob_index),
    .prob_value (prob_value),
    .im_ce      (importance_im_ce),
    .im_we      (importance_im_we),
    .im_addr    (importance_im_addr),
    .im_wdata   (importance_im_wdata),
    .im_rdata   (im_rdata),
    .busy       (importance_busy)
  );

  // ------------------------------------------------------------------------
  // Scores and list
  // ------------------------------------------------------------------------

  logic        score_im_ce;
  logic        score_im_we;
  logic [6:0]  score_im_addr;
  logic [63:0] score_im_wdata;
  logic [5:0]  score_wk_ce;
  logic [7:0]  score_wk_addr;
  logic        insert_valid;
  logic [15:0] insert_score;
  logic [6:0]  insert_src;
  logic [6:0]  insert_dst;
  logic [15:0] list_score [16];

  vte_merge_score u_merge_score (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (layer_start),
    .start        (score_start),
    .tokens       (tokens),
    .done         (score_done),
    .im_ce        (score_im_ce),
    .im_we        (score_im_we),
    .im_addr      (score_im_addr),
    .im_wdata     (score_im_wdata),
    .im_rdata     (im_rdata),
    .wk_ce        (score_wk_ce),
    .wk_addr      (score_wk_addr),
    .wk_rdata     (wk_rdata),
    .insert_valid (insert_valid),
    .insert_score (insert_score),
    .insert_src   (insert_src),
    .insert_dst   (insert_dst)
  );

  vte_sorted_list u_sorted_list (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (layer_start),
    .insert_valid (insert_valid),
    .insert_score (insert_score),
    .insert_src   (insert_src),
    .insert_dst   (insert_dst),
    .list_valid   (list_valid),
    .list_score   (list_score),
    .list_src     (list_src),
    .list_dst     (list_dst)
  );

  // ------------------------------------------------------------------------
  // Memory requests
  // ------------------------------------------------------------------------

  // The passes run one after another and each drives zeros while idle, so
  // their requests are ORed.
  assign ks_ce    = sum_ks_ce | norm_ks_ce | similarity_ks_ce;
  assign ks_we    = sum_ks_we | norm_ks_we;
  assign ks_addr  = sum_ks_addr | norm_ks_addr | similarity_ks_addr;
  assign ks_wdata = sum_ks_wdata | norm_ks_wdata;

  assign wk_ce    = similarity_wk_ce | score_wk_ce;
  assign wk_we    = similarity_wk_we;
  assign wk_addr  = similarity_wk_addr | score_wk_addr;
  assign wk_wdata = similarity_wk_wdata;

  assign im_ce    = importance_im_ce | score_im_ce;
  assign im_we    = importance_im_we | score_im_we;
  assign im_addr  = importance_im_addr | score_im_addr;
  assign im_wdata = importance_im_wdata | score_im_wdata;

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

  // One requester a port
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($countones({sum_ks_ce != '0, norm_ks_ce != '0, similarity_ks_ce != '0}) <= 1);
      assert (!(similarity_wk_ce != '0 && score_wk_ce != '0));
      assert (!(importance_im_ce && score_im_ce));
    end
  end
`endif

endmodule
