// ==========================================================================
// vte_tile.sv
// Encoder tile: memories, MAC array, vector and merge units
// ==========================================================================

module vte_tile
  import vte_tile_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   wgt_valid,
  input  logic                   tok_valid,
  input  logic                   tok_last,
  input  logic                   cfg_valid,
  input  logic [127:0]           wgt_data,
  output logic                   wgt_credit,
  output logic                   res_valid,
  output logic [31:0]            res_data,
  output logic                   res_last,
  input  logic                   res_credit,
  output logic                   sts_busy
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  logic         reset_n;
  logic         wgt_valid_q;
  logic         tok_valid_q;
  logic         tok_last_q;
  logic         cfg_valid_q;
  logic         res_credit_q;
  logic [127:0] bus_data_q;
  logic         wgt_credit_d;
  logic         res_valid_d;
  logic [31:0]  res_data_d;
  logic         res_last_d;
  logic         sts_busy_d;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wgt_valid_q  <= 1'b0;
      tok_valid_q  <= 1'b0;
      tok_last_q   <= 1'b0;
      cfg_valid_q  <= 1'b0;
      res_credit_q <= 1'b0;
      wgt_credit   <= 1'b0;
      res_valid    <= 1'b0;
      res_last     <= 1'b0;
      sts_busy     <= 1'b0;
    end else begin
      wgt_valid_q  <= wgt_valid;
      tok_valid_q  <= tok_valid;
      tok_last_q   <= tok_last;
      cfg_valid_q  <= cfg_valid;
      res_credit_q <= res_credit;
      wgt_credit   <= wgt_credit_d;
      res_valid    <= res_valid_d;
      res_last     <= res_last_d;
      sts_busy     <= sts_busy_d;
    end
  end

  always_ff @(posedge clk) begin
    bus_data_q <= wgt_data;
    res_data   <= res_data_d;
  end

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  logic                 residual_set;
  logic                 engine_owns_ks;
  logic                 stream_owns_im;
  logic [BANKS-1:0]     beat_banks;
  logic [7:0]           beat_token_addr;
  logic [7:0]           beat_weight_addr;
  logic [1:0]           fetch_row_ce;
  logic [3:0]           fetch_row_code;
  logic [BANKS-1:0]     fetch_row_banks;
  logic [7:0]           fetch_row_addr;
  logic                 fetch_shared_ce;
  logic [4:0]           fetch_shared_bank;
  logic [BANKS-1:0]     fetch_shared_banks;
  logic [7:0]           fetch_shared_addr;
  logic [1:0]           fetch_partial_ce;
  logic [3:0]           fetch_partial_code;
  logic [BANKS-1:0]     fetch_partial_banks;
  logic [7:0]           fetch_partial_addr;
  logic                 mac_valid;
  logic                 mac_weighted;
  logic                 mac_first;
  logic                 mac_last;
  logic [1:0]           mac_sub;
  logic                 mac_preload;
  logic [1:0]           mac_preload_lane;
  logic [TAG_WIDTH-1:0] mac_tag;
  logic                 sum_index_valid;
  logic [6:0]           sum_index;
  logic [4:0]           requant_shift;
  logic [1:0]           head;
  logic [7:0]           tokens;
  logic [7:0]           final_tokens;
  logic                 norm_start;
  logic [7:0]           norm_first;
  logic [7:0]           norm_end;
  logic                 norm_done;
  logic                 softmax_start;
  logic [1:0]           softmax_rows;
  logic [5:0]           softmax_pair;
  logic                 softmax_done;
  logic                 drain_start;
  logic                 drain_done;
  logic                 layer_start;
  logic [4:0]           merge_count;
  logic                 last_head;
  logic                 keys_done;
  logic                 working_free;
  logic                 attention_done;
  logic                 merge_ready;
  logic                 frame_start;
  logic                 init_done;
  logic                 copy_start;
  logic                 copy_done;

  vte_layer_seq u_seq (
    .clk                 (clk),
    .rst_n               (reset_n),
    .cfg_valid           (cfg_valid_q),
    .tok_valid           (tok_valid_q),
    .tok_last            (tok_last_q),
    .wgt_valid           (wgt_valid_q),
    .bus_data            (bus_data_q),
    .wgt_credit          (wgt_credit_d),
    .sts_busy            (sts_busy_d),
    .residual_set        (residual_set),
    .engine_owns_ks      (engine_owns_ks),
    .stream_owns_im      (stream_owns_im),
    .beat_banks          (beat_banks),
    .beat_token_addr     (beat_token_addr),
    .beat_weight_addr    (beat_weight_addr),
    .fetch_row_ce        (fetch_row_ce),
    .fetch_row_code      (fetch_row_code),
    .fetch_row_banks     (fetch_row_banks),
    .fetch_row_addr      (fetch_row_addr),
    .fetch_shared_ce     (fetch_shared_ce),
    .fetch_shared_bank   (fetch_shared_bank),
    .fetch_shared_banks  (fetch_shared_banks),
    .fetch_shared_addr   (fetch_shared_addr),
    .fetch_partial_ce    (fetch_partial_ce),
    .fetch_partial_code  (fetch_partial_code),
    .fetch_partial_banks (fetch_partial_banks),
    .fetch_partial_addr  (fetch_partial_addr),
    .mac_valid           (mac_valid),
    .mac_weighted        (mac_weighted),
    .mac_first           (mac_first),
    .mac_last            (mac_last),
    .mac_sub             (mac_sub),
    .mac_preload         (mac_preload),
    .mac_preload_lane    (mac_preload_lane),
    .mac_tag             (mac_tag),
    .sum_index_valid     (sum_index_valid),
    .sum_index           (sum_index),
    .requant_shift       (requant_shift),
    .head                (head),
    .tokens              (tokens),
    .final_tokens        (final_tokens),
    .norm_start          (norm_start),
    .norm_first          (norm_first),
    .norm_end            (norm_end),
    .norm_done           (norm_done),
    .softmax_start       (softmax_start),
    .softmax_rows        (softmax_rows),
    .softmax_pair        (softmax_pair),
    .softmax_done        (softmax_done),
    .drain_start         (drain_start),
    .drain_done          (drain_done),
    .layer_start         (layer_start),
    .merge_count         (merge_count),
    .last_head           (last_head),
    .keys_done           (keys_done),
    .working_free        (working_free),
    .attention_done      (attention_done),
    .merge_ready         (merge_ready),
    .frame_start         (frame_start),
    .init_done           (init_done),
    .copy_start          (copy_start),
    .copy_done           (copy_done)
  );

  // ------------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------------

  logic [127:0] row_operand [2];
  logic [127:0] shared_operand;
  logic [127:0] partial_operand [2];
  logic [1:0]       vector_rd_ce;
  logic [3:0]       vector_rd_code;
  logic [BANKS-1:0] vector_rd_banks;
  logic [7:0]       vector_rd_addr;
  logic [127:0]     vector_rdata [2];
  logic [BANKS-1:0] vector_wr_banks;
  logic [7:0]       vector_wr_addr;
  logic [127:0] vector_wdata [2];
  logic [3:0]   ks_ce;
  logic         ks_we;
  logic [7:0]   ks_addr;
  logic [127:0] ks_wdata;
  logic [127:0] ks_rdata [4];
  logic [5:0]   wk_ce;
  logic         wk_we;
  logic [7:0]   wk_addr;
  logic [127:0] wk_wdata;
  logic [127:0] wk_rdata [6];
  logic         merge_im_ce;
  logic         merge_im_we;
  logic [6:0]   merge_im_addr;
  logic [63:0]  merge_im_wdata;
  logic         stream_im_ce;
  logic         stream_im_we;
  logic [6:0]   stream_im_addr;
  logic [63:0]  stream_im_wdata;
  logic [63:0]  im_rdata;

  vte_tile_mem u_mem (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .residual_set        (residual_set),
    .engine_owns_ks      (engine_owns_ks),
    .stream_owns_im      (stream_owns_im),
    .frame_busy          (sts_busy_d),
    .fetch_row_ce        (fetch_row_ce),
    .fetch_row_code      (fetch_row_code),
    .fetch_row_banks     (fetch_row_banks),
    .fetch_row_addr      (fetch_row_addr),
    .fetch_shared_ce     (fetch_shared_ce),
    .fetch_shared_bank   (fetch_shared_bank),
    .fetch_shared_banks  (fetch_shared_banks),
    .fetch_shared_addr   (fetch_shared_addr),
    .fetch_partial_ce    (fetch_partial_ce),
    .fetch_partial_code  (fetch_partial_code),
    .fetch_partial_banks (fetch_partial_banks),
    .fetch_partial_addr  (fetch_partial_addr),
    .row_operand         (row_operand),
    .shared_operand      (shared_operand),
    .partial_operand     (partial_operand),
    .beat_banks          (beat_banks),
    .beat_token_addr     (beat_token_addr),
    .beat_weight_addr    (beat_weight_addr),
    .beat_data           (bus_data_q),
    .vector_rd_ce        (vector_rd_ce),
    .vector_rd_code      (vector_rd_code),
    .vector_rd_banks     (vector_rd_banks),
    .vector_rd_addr      (vector_rd_addr),
    .vector_rdata        (vector_rdata),
    .vector_wr_banks     (vector_wr_banks),
    .vector_wr_addr      (vector_wr_addr),
    .vector_wdata        (vector_wdata),
    .ks_ce               (ks_ce),
    .ks_we               (ks_we),
    .ks_addr             (ks_addr),
    .ks_wdata            (ks_wdata),
    .ks_rdata            (ks_rdata),
    .wk_ce               (wk_ce),
    .wk_we               (wk_we),
    .wk_addr             (wk_addr),
    .wk_wdata            (wk_wdata),
    .wk_rdata            (wk_rdata),
    .merge_im_ce         (merge_im_ce),
    .merge_im_we         (merge_im_we),
    .merge_im_addr       (merge_im_addr),
    .merge_im_wdata      (merge_im_wdata),
    .stream_im_ce        (stream_im_ce),
    .stream_im_we        (stream_im_we),
    .stream_im_addr      (stream_im_addr),
    .stream_im_wdata     (stream_im_wdata),
    .im_rdata            (im_rdata)
  );

  // ------------------------------------------------------------------------
  // MAC array
  // ------------------------------------------------------------------------

  logic                    dot_valid;
  logic [TAG_WIDTH-1:0]    dot_tag;
  logic signed [31:0]      dot_result [2];
  logic                    sum_valid;
  logic [TAG_WIDTH-1:0]    sum_tag;
  logic signed [23:0]      sum_result [2][LANES];
  logic [7:0]              row_scalar [2];

  vte_mac_array u_mac (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (mac_valid),
    .in_weighted     (mac_weighted),
    .in_first        (mac_first),
    .in_last         (mac_last),
    .in_sub          (mac_sub),
    .in_preload      (mac_preload),
    .in_preload_lane (mac_preload_lane),
    .in_tag          (mac_tag),
    .row_operand     (row_operand),
    .shared_operand  (shared_operand),
    .partial_operand (partial_operand),
    .row_scalar      (row_scalar),
    .dot_valid       (dot_valid),
    .dot_tag         (dot_tag),
    .dot_result      (dot_result),
    .sum_valid       (sum_valid),
    .sum_tag         (sum_tag),
    .sum_result      (sum_result)
  );

  // ------------------------------------------------------------------------
  // Vector unit
  // ------------------------------------------------------------------------

  logic         k_valid;
  logic [1:0]   k_head;
  logic [6:0]   k_token;
  logic [1:0]   k_word;
  logic [127:0] k_data;
  logic         prob_valid;
  logic         prob_ready;
  logic         prob_row;
  logic [6:0]   prob_index;
  logic [6:0]   prob_value;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_op;
  logic [6:0]   cmd_token;
  logic [3:0]   cmd_word;
  logic [7:0]   cmd_size_a;
  logic [7:0]   cmd_size_b;
  logic [16:0]  cmd_weight;

  vte_vector_unit u_vector (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .requant_shift   (requant_shift),
    .head            (head),
    .residual_set    (residual_set),
    .tokens          (tokens),
    .final_tokens    (final_tokens),
    .norm_start      (norm_start),
    .norm_first      (norm_first),
    .norm_end        (norm_end),
    .norm_done       (norm_done),
    .softmax_start   (softmax_start),
    .softmax_rows    (softmax_rows),
    .softmax_pair    (softmax_pair),
    .softmax_done    (softmax_done),
    .drain_start     (drain_start),
    .drain_done      (drain_done),
    .sum_index_valid (sum_index_valid),
    .sum_index       (sum_index),
    .dot_valid       (dot_valid),
    .dot_tag         (dot_tag),
    .dot_result      (dot_result),
    .sum_valid       (sum_valid),
    .sum_tag         (sum_tag),
    .sum_result      (sum_result),
    .row_scalar      (row_scalar),
    .rd_ce           (vector_rd_ce),
    .rd_code         (vector_rd_code),
    .rd_banks        (vector_rd_banks),
    .rd_addr         (vector_rd_addr),
    .rdata           (vector_rdata),
    .wr_banks        (vector_wr_banks),
    .wr_addr         (vector_wr_addr),
    .wdata           (vector_wdata),
    .k_valid         (k_valid),
    .k_head          (k_head),
    .k_token         (k_token),
    .k_word          (k_word),
    .k_data          (k_data),
    .prob_valid      (prob_valid),
    .prob_ready      (prob_ready),
    .prob_row        (prob_row),
    .prob_index      (prob_index),
    .prob_value      (prob_value),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_token       (cmd_token),
    .cmd_word        (cmd_word),
    .cmd_size_a      (cmd_size_a),
    .cmd_size_b      (cmd_size_b),
    .cmd_weight      (cmd_weight),
    .res_credit      (res_credit_q),
    .res_valid       (res_valid_d),
    .res_data        (res_data_d),
    .res_last        (res_last_d)
  );

  // ------------------------------------------------------------------------
  // Merge unit and token stream
  // ------------------------------------------------------------------------

  logic [15:0] list_valid;
  logic [6:0]  list_src [16];
  logic [6:0]  list_dst [16];

  vte_merge_unit u_merge (
    .clk            (clk),
    .rst_n          (reset_n),
    .layer_start    (layer_start),
    .tokens         (tokens),
    .merge_count    (merge_count),
    .last_head      (last_head),
    .keys_done      (keys_done),
    .working_free   (working_free),
    .attention_done (attention_done),
    .merge_ready    (merge_ready),
    .k_valid        (k_valid),
    .k_head         (k_head),
    .k_token        (k_token),
    .k_word         (k_word),
    .k_data         (k_data),
    .prob_valid     (prob_valid),
    .prob_ready     (prob_ready),
    .prob_row       (prob_row),
    .prob_index     (prob_index),
    .prob_value     (prob_value),
    .ks_ce          (ks_ce),
    .ks_we          (ks_we),
    .ks_addr        (ks_addr),
    .ks_wdata       (ks_wdata),
    .ks_rdata       (ks_rdata),
    .wk_ce          (wk_ce),
    .wk_we          (wk_we),
    .wk_addr        (wk_addr),
    .wk_wdata       (wk_wdata),
    .wk_rdata       (wk_rdata),
    .im_ce          (merge_im_ce),
    .im_we          (merge_im_we),
    .im_addr        (merge_im_addr),
    .im_wdata       (merge_im_wdata),
    .im_rdata       (im_rdata),
    .list_valid     (list_valid),
    .list_src       (list_src),
    .list_dst       (list_dst)
  );

  vte_token_stream u_stream (
    .clk         (clk),
    .rst_n       (reset_n),
    .frame_start (frame_start),
    .init_done   (init_done),
    .copy_start  (copy_start),
    .tokens      (tokens),
    .merge_count (merge_count),
    .list_valid  (list_valid),
    .list_src    (list_src),
    .list_dst    (list_dst),
    .copy_done   (copy_done),
    .im_ce       (stream_im_ce),
    .im_we       (stream_im_we),
    .im_addr     (stream_im_addr),
    .im_wdata    (stream_im_wdata),
    .im_rdata    (im_rdata),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_op      (cmd_op),
    .cmd_token   (cmd_token),
    .cmd_word    (cmd_word),
    .cmd_size_a  (cmd_size_a),
    .cmd_size_b  (cmd_size_b),
    .cmd_weight  (cmd_weight)
  );

endmodule
